# -----------------------------------------------------------------------------
# rce_route_layers.tcl : routing layers and global-route capacity
# -----------------------------------------------------------------------------

# Read at the floorplan, again before global routing and by the placement
# reports, so that every global route of the block sees the same capacity.
# A fifth of every layer is kept for detailed routing. The platform keeps a
# quarter, but detailed routing closed with no violation on runs that were
# 135 tracks over that reserve.
set_global_routing_layer_adjustment M2-M7 0.20
set_routing_layers -signal M2-M7 -clock M4-M7
