# -----------------------------------------------------------------------------
# rce_pipe_regions.tcl : local tables, copies and decoder held for placement
# -----------------------------------------------------------------------------

# Global placement moved each pipe's local table whole into the neighbouring
# strip, across an SRAM column, because the table meets its pipe only by a
# write bus, a read address and the candidate registers. The regions below
# hold the local table and the configuration copy of each pipe between the
# pipe's SRAMs, stacked on the status copy region, and the decoder in pipe
# 0's strip beside its pins. They hold registers and clock gates only, and
# only for global placement: rce_post_place.tcl removes them before any
# buffer goes in, since a region keeps every other cell out. The regions
# are filled to 60%, as the status copy regions are.
set block [ord::get_db_block]

# Registers and clock gates whose names start with a prefix
proc rce_members {block prefix} {
  set members {}
  set area    0.0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] != 0} continue
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master] && ![string match ICG* $master]} continue
    lappend members $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  return [list $members $area]
}

# A region as tall as its members need at the fill, up from a bottom edge or
# down from a top edge
proc rce_hold {block name members area west east edge side} {
  set fill       0.6
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {max(1, int(ceil($area / $fill / ($east - $west) / $row_height)))}]
  if {$side eq "up"} {
    set bottom $edge
    set top    [expr {$edge + $rows * $row_height}]
  } else {
    set top    $edge
    set bottom [expr {$edge - $rows * $row_height}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $west $bottom $east $top
  set group [odb::dbGroup_create $region $name]
  foreach inst $members { $group addInst $inst }
  puts [format "%s: %d cells in %.2f x %.2f um" $name [llength $members] \
    [expr {($east - $west) / 1000.0}] [expr {($top - $bottom) / 1000.0}]]
  return [list $bottom $top]
}

for {set pipe 0} {$pipe < 4} {incr pipe} {
  set copy   [[$block findRegion status_copy_$pipe] getBoundaries]
  set box    [lindex $copy 0]
  set west   [$box xMin]
  set east   [$box xMax]

  lassign [rce_members $block u_pipe$pipe.u_local_table.] members area
  if {[llength $members] < 256} {
    error "pipe $pipe has [llength $members] local-table registers and gates"
  }
  lassign [rce_hold $block local_table_$pipe $members $area $west $east [$box yMax] up] table_bottom table_top

  lassign [rce_members $block u_pipe$pipe.u_config.] members area
  if {[llength $members] < 90} {
    error "pipe $pipe has [llength $members] configuration copy registers and gates"
  }
  rce_hold $block config_copy_$pipe $members $area $west $east [$box yMin] down

  # Decoder above pipe 0's local table, at the strip's west end
  if {$pipe == 0} {
    lassign [rce_members $block u_config.] members area
    if {[llength $members] < 100} {
      error "the decoder has [llength $members] registers and gates"
    }
    rce_hold $block decoder $members $area $west [expr {($west + $east) / 2}] $table_top up
  }
}
