# -----------------------------------------------------------------------------
# congestion_grid.tcl : global-route usage and capacity per gcell
# -----------------------------------------------------------------------------

# Sourced in a session that holds a global route. Writes, to the file in
# CONGESTION_GRID, the gcell edges, the SRAM outlines and, for each routing
# layer, one line per gcell row of usage/capacity pairs.

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} { error "the design holds no global route" }

set columns [$grid getGridX]
set rows    [$grid getGridY]
set die     [$block getDieArea]

set out [open $::env(CONGESTION_GRID) w]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "x $columns [$die xMax]"
puts $out "y $rows [$die yMax]"

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} continue
  puts $out "layer [$layer getName] [string tolower [$layer getDirection]]"
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set cells {}
    for {set column 0} {$column < [llength $columns]} {incr column} {
      lappend cells "[expr {int([$grid getUsage $layer $column $row])}]/[expr {int([$grid getCapacity $layer $column $row])}]"
    }
    puts $out $cells
  }
}
close $out
