# -----------------------------------------------------------------------------
# rce_status_regions.tcl : status copy registers held in the SRAM band
# -----------------------------------------------------------------------------

# Each pipe's 320 copy registers go into a region across the middle of the
# SRAM band, between the pipe's two SRAMs. The bus from the capture
# registers at the south edge then runs east-west at that height, over the
# SRAMs, where only M6 carries horizontal wires, and not in the rows below
# the SRAMs. The placer keeps all other cells out of a region, so each one
# is only as tall as its registers need at the fill below.
set fill 0.6

source $::env(RCE_FLOW_DIR)/rce_floorplan.tcl

set block      [ord::get_db_block]
set master     [[ord::get_db] findMaster fakeram_256x64]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_x     [expr {round($::env(MACRO_ROWS_HALO_X) * [$block getDefUnits])}]
lassign [rce_sram_band $block $master] band_bottom band_top

for {set pipe 0} {$pipe < 4} {incr pipe} {
  set members {}
  set area    0.0
  foreach inst [$block getInsts] {
    if {[string match "u_pipe$pipe.u_status_gather.status_copy*" [$inst getName]]} {
      lappend members $inst
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  if {[llength $members] != 320} {
    error "pipe $pipe has [llength $members] status copy registers, expected 320"
  }

  set west   [expr {[[[$block findInst u_pipe$pipe.u_route_table.u_bank0.u_ram] getBBox] xMax] + $halo_x}]
  set east   [expr {[[[$block findInst u_pipe$pipe.u_route_table.u_bank1.u_ram] getBBox] xMin] - $halo_x}]
  set rows   [expr {int(ceil($area / $fill / ($east - $west) / $row_height))}]
  set bottom [expr {($band_bottom + $band_top) / 2 - ($rows / 2) * $row_height}]

  set region [odb::dbRegion_create $block status_copy_$pipe]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east [expr {$bottom + $rows * $row_height}]
  set group [odb::dbGroup_create $region status_copy_$pipe]
  foreach inst $members { $group addInst $inst }
}
