# -----------------------------------------------------------------------------
# report_place.tcl : timing, area and congestion after global placement
# -----------------------------------------------------------------------------

# Setup is timed at SS with the functional constraints and placement
# parasitics.
set folder $::env(REPORT_DIR)

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $::env(LAYOUT_DB)
read_sdc constraints/rce_func.sdc

set ::env(PLATFORM_DIR) $platform
source flow/rce_rc.tcl
estimate_parasitics -placement

# =============================================================================
# Timing
# =============================================================================

report_worst_slack -max -digits 1                          > $folder/worst_slack.txt
report_wns -digits 1                                       > $folder/wns.txt
report_tns -digits 1                                       > $folder/tns.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1              > $folder/setup_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1                                    > $folder/setup_ends.txt

# =============================================================================
# Cells and utilization
# =============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDefUnits]
set cells  0
set slvt   0
set area   0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    continue
  }
  if {[string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $folder/area.txt w]
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $area]
puts $report [format "%-28s %10.1f um2" "macro area" $macros]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100 * $area / ($core_area - $macros)}]]
puts $report [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
close $report

# =============================================================================
# Congestion
# =============================================================================

# The flow's routing settings, with overflow allowed so that it can be seen
source flow/rce_route_layers.tcl
global_route -allow_congestion -congestion_report_file $folder/congestion.rpt -verbose

set ::env(CONGESTION_GRID) $folder/congestion_grid.txt
source scripts/congestion_grid.tcl
set ::env(STATUS_BUS_ROUTES) $folder/status_bus_routes.txt
source scripts/status_bus_routes.tcl
