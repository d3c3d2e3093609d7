# -----------------------------------------------------------------------------
# rce_post_macro.tcl : macro placer's blockages removed, status regions
# -----------------------------------------------------------------------------

# The macro placer soft-blocks about 10 um round each SRAM where it expects
# crowded wires. Between two SRAMs that left the pipe's logic a column of
# 22 um, filled to 76%, which overflowed global routing. The rows' halo on
# each SRAM is kept clear instead, and the soft blockages go.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(RCE_FLOW_DIR)/rce_status_regions.tcl
