# -----------------------------------------------------------------------------
# rce_post_global_place.tcl : scan stitch, then the final drop's spare cells
# -----------------------------------------------------------------------------

# The chains are stitched first, so that no spare flip-flop joins one. Only
# a flow that names a spare plan (the final drop's) places spares.
source $::env(RCE_FLOW_DIR)/rce_scan_stitch.tcl

if {[info exists ::env(RCE_SPARE_PLAN)] && $::env(RCE_SPARE_PLAN) ne ""} {
  source $::env(RCE_FLOW_DIR)/rce_spares.tcl
}
