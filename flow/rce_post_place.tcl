# -----------------------------------------------------------------------------
# rce_post_place.tcl : placement regions released, then scan stitch
# -----------------------------------------------------------------------------

# The regions of rce_pipe_regions.tcl served global placement only. The
# status copy regions stay to the end.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  if {![regexp {^(local_table_[0-3]|config_copy_[0-3]|decoder)$} [$region getName]]} continue
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source $::env(RCE_FLOW_DIR)/rce_scan_stitch.tcl
