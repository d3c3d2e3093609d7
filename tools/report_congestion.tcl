# -----------------------------------------------------------------------------
# report_congestion.tcl : congestion grid and status bus of a global route
# -----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
source scripts/congestion_grid.tcl
source scripts/status_bus_routes.tcl
