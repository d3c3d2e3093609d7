# -----------------------------------------------------------------------------
# status_bus_routes.tcl : where the status bus crosses the pipe boundaries
# -----------------------------------------------------------------------------

# Sourced in a session that holds a global route. The status bus is every
# net from a capture register's output, through buffers and inverters, to
# the pipes' copy registers. For each boundary between two pipes, the count
# of bus nets whose route guides cross it is written to STATUS_BUS_ROUTES,
# by layer and by band: below, across or above the SRAMs.

set block [ord::get_db_block]

# Bus nets, found forward from the capture registers
set bus   {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_status_capture.* [$inst getName]]} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} { lappend queue $net }
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $bus [$net getName]]} continue
  dict set bus [$net getName] $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL"} { lappend queue $next }
    }
  }
}

# The SRAM band and the pipe boundaries, at the backs of the SRAM pairs
set band_bottom [[$block getCoreArea] yMax]
set band_top    [[$block getCoreArea] yMin]
set cuts        {}
foreach pipe {1 2 3} {
  set box [[$block findInst u_pipe$pipe.u_route_table.u_bank0.u_ram] getBBox]
  lappend cuts [$box xMin]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top    [expr {max($band_top, [$box yMax])}]
}

# A net counts once for each cut, band and layer in which a guide spans it.
set crossings {}
dict for {name net} $bus {
  set seen {}
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    set y     [expr {([$box yMin] + [$box yMax]) / 2}]
    set band  [expr {$y < $band_bottom ? "below" : ($y > $band_top ? "above" : "across")}]
    foreach cut $cuts {
      if {[$box xMin] < $cut && [$box xMax] > $cut} { dict set seen [list $cut $band $layer] 1 }
    }
  }
  foreach key [dict keys $seen] { dict incr crossings $key }
}

set out [open $::env(STATUS_BUS_ROUTES) w]
puts $out "[dict size $bus] status bus nets"
puts $out [format "%-10s %-8s %s" "cut (um)" "band" "nets by layer"]
foreach cut $cuts {
  foreach band {below across above} {
    set text {}
    foreach layer {M2 M3 M4 M5 M6 M7} {
      if {[dict exists $crossings [list $cut $band $layer]]} {
        lappend text "$layer [dict get $crossings [list $cut $band $layer]]"
      }
    }
    puts $out [format "%-10.1f %-8s %s" [expr {$cut / double([$block getDefUnits])}] $band [join $text {, }]]
  }
}
close $out
