# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design held to the floorplan and scan targets
# -----------------------------------------------------------------------------

set failures 0
proc fail {message} { puts "FAIL: $message"; incr ::failures }
proc pass {message} { puts "ok:   $message" }

# =============================================================================
# Flow settings
# =============================================================================

# Plain assignments of the flow's make file, with $(NAME) references resolved
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
proc setting {name} {
  if {![dict exists $::settings $name]} { error "flow setting $name is missing" }
  set value [dict get $::settings $name]
  while {[regexp {\$\(([A-Z0-9_]+)\)} $value whole inner]} {
    set value [string map [list $whole [setting $inner]] $value]
  }
  return $value
}

# =============================================================================
# Layout
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend srams $inst
  } elseif {![$master isBlock] && ![string match CORE_WELLTAP* [$master getType]] \
              && ![string match CORE_SPACER* [$master getType]]} {
    lappend cells $inst
  }
}

# =============================================================================
# Utilization
# =============================================================================

# Standard-cell area over core area less macro area, taps left out. The
# target is the scan-inserted netlist's, so the cells are counted in the DEF
# written after the scan swap, before placement adds port and repair buffers.
set cell_area 0.0
set netlist [open $::env(NETLIST_DEF)]
set counting 0
while {[gets $netlist line] >= 0} {
  if {[string match "COMPONENTS *" $line]} { set counting 1; continue }
  if {[string match "END COMPONENTS*" $line]} break
  if {!$counting || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} continue
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { fail "cell $name of the netlist DEF has no LEF"; continue }
  if {[$master isBlock] || [string match CORE_WELLTAP* [$master getType]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
close $netlist
set macro_area 0.0
foreach inst $srams {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100 * $cell_area / (double([$core dx]) * [$core dy] - $macro_area)}]
set target      [setting RCE_UTILIZATION_TARGET]
set band        [setting RCE_UTILIZATION_BAND]
set text        [format "utilization %.1f%%, target %s%% within %s points" $utilization $target $band]
if {abs($utilization - $target) > $band} { fail $text } else { pass $text }

# =============================================================================
# SRAM placement
# =============================================================================

if {[llength $srams] != 8} {
  fail "[llength $srams] route-table SRAMs placed, expected 8"
}

set grid_m4  [$block findTrackGrid [$tech findLayer M4]]
lassign [$grid_m4 getGridPatternY 0] track_origin track_count track_step
set site     [[lindex [$block getRows] 0] getSite]
set quarter  [expr {double([$core dx]) / 4}]
set slack    [expr {2 * [$site getWidth]}]
set centre   [expr {([$core yMin] + [$core yMax]) / 2.0}]
set mfg_grid [expr {round([$tech getManufacturingGrid])}]
if {$mfg_grid < 1} { set mfg_grid 1 }

set band_bottom [$core yMax]
set band_top    [$core yMin]
foreach inst $srams {
  set name [$inst getName]
  set box  [$inst getBBox]
  set band_bottom [expr {min($band_bottom, [$box yMin])}]
  set band_top    [expr {max($band_top, [$box yMax])}]
  if {![regexp {^u_pipe([0-3])\.u_route_table\.u_bank([01])\.} $name -> pipe bank]} {
    fail "SRAM $name is not a bank of a pipe's route table"
    continue
  }
  set west [expr {[$core xMin] + $pipe * $quarter}]
  set east [expr {$west + $quarter}]

  # Bank 0 at the west end, mirrored, bank 1 at the east end, both facing in
  if {$bank == 0} {
    set want_orientation MY
    set offset [expr {[$box xMin] - $west}]
  } else {
    set want_orientation R0
    set offset [expr {$east - [$box xMax]}]
  }
  if {[$inst getOrient] ne $want_orientation} {
    fail "$name orientation [$inst getOrient], expected $want_orientation"
  } elseif {abs($offset) > $slack} {
    fail "$name stands [um $offset] um from its end of pipe $pipe"
  } else {
    pass "$name $want_orientation at the [expr {$bank ? "east" : "west"}] end of pipe $pipe"
  }

  set height_centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {abs($height_centre - $centre) > $track_step} {
    fail "$name is [um [expr {$height_centre - $centre}]] um off the core's middle"
  }
  if {[$box xMin] % $mfg_grid || [$box yMin] % $mfg_grid} {
    fail "$name is off the manufacturing grid"
  }
  set pin [[$inst findITerm {rd_out[0]}] getBBox]
  set pin_centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {($pin_centre - $track_origin) % $track_step} {
    fail "$name has its pins off the M4 tracks"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] \
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
}

# =============================================================================
# Halos and keep-outs
# =============================================================================

set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]
foreach inst $srams {
  set name [$inst getName]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
  } elseif {[$halo xMin] < $halo_x || [$halo xMax] < $halo_x \
            || [$halo yMin] < $halo_y || [$halo yMax] < $halo_y} {
    fail "$name halo [um [$halo xMin]] [um [$halo yMin]] [um [$halo xMax]] [um [$halo yMax]] is under the setting"
  }
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                     [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  lassign $keep_out left bottom right top
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] > $left && [$row_box xMin] < $right \
        && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
      fail "row [$row getName] enters the keep-out of $name"
      break
    }
  }
}
pass "halos and row keep-outs checked on [llength $srams] SRAMs"

# =============================================================================
# Pins
# =============================================================================

source [file dirname $::env(FLOW_CONFIG)]/rce_pin_order.tcl

set ordered {}
set last    {}
foreach segment $::rce_pin_order {
  lassign $segment edge layer span groups
  foreach group $groups {
    foreach pin_name [lindex $group 1] {
      dict set ordered $pin_name 1
      set bterm [$block findBTerm $pin_name]
      if {$bterm eq "NULL"} { fail "pin $pin_name of the order is no port"; continue }
      set pins [$bterm getBPins]
      if {[llength $pins] != 1} { fail "port $pin_name has [llength $pins] pins"; continue }
      set pin [lindex $pins 0]
      set box [lindex [$pin getBoxes] 0]
      set on_layer [[$box getTechLayer] getName]
      switch $edge {
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [$box xMin] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [$box xMin] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {-[$box yMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {-[$box yMin]}] }
      }
      if {!$on_edge} { fail "pin $pin_name is not on the $edge edge" }
      if {$on_layer ne $layer} { fail "pin $pin_name is on $on_layer, expected $layer" }
      if {$span eq "above" && [$box yMin] < $band_top} { fail "pin $pin_name is not above the SRAM band" }
      if {$span eq "below" && [$box yMax] > $band_bottom} { fail "pin $pin_name is not below the SRAM band" }
      if {[dict exists $last $edge] && $along <= [lindex [dict get $last $edge] 0]} {
        fail "pin $pin_name is out of order after [lindex [dict get $last $edge] 1] on the $edge edge"
      }
      dict set last $edge [list $along $pin_name]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $ordered [$bterm getName]]} {
    fail "port [$bterm getName] is missing from the pin order"
  }
}
pass "[dict size $ordered] pins checked against the pin order"

# =============================================================================
# Status bus tracks
# =============================================================================

# Free M6 tracks across the SRAM band, where the 320-bit status bus runs
set m6       [$tech findLayer M6]
set grid_m6  [$block findTrackGrid $m6]
lassign [$grid_m6 getGridPatternY 0] origin count step
set reach    [expr {[$m6 getWidth] / 2 + 72}]
set straps   {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set free 0
for {set track 0} {$track < $count} {incr track} {
  set y [expr {$origin + $track * $step}]
  if {$y < $band_bottom || $y > $band_top} continue
  set blocked 0
  foreach strap $straps {
    lassign $strap low high
    if {$y + $reach > $low && $y - $reach < $high} { set blocked 1; break }
  }
  if {!$blocked} { incr free }
}
set text "$free free M6 tracks across the SRAM band, at least 400 needed"
if {$free < 400} { fail $text } else { pass $text }

# =============================================================================
# Scan flops and Vt
# =============================================================================

# Spare flip-flops stay off the chains, so they are counted apart.
set scan  0
set spare 0
set slvt  0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    fail "[$inst getName] is a $master, not a scan flop"
  } elseif {[string match SDF* $master] && [string match spare_* [$inst getName]]} {
    incr spare
  } elseif {[string match SDF* $master]} {
    incr scan
  }
  if {[string match *_SL $master]} { incr slvt }
}
if {$scan == 0} { fail "no scan flop found" } else { pass "$scan flops and $spare spare flops, every one a scan flop" }

set share [expr {100.0 * $slvt / [llength $cells]}]
set text  [format "SLVT %.1f%% of %d cells, at most 35%%" $share [llength $cells]]
if {$share > 35} { fail $text } else { pass $text }

# =============================================================================
# Scan chains
# =============================================================================

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each as {port object} or {flop object}
proc scan_next {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend found {*}[scan_next $output] }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    }
  }
  return $found
}

# Each chain is followed from its scan_in port, flop by flop, to the port it
# ends on.
set centre_x  [expr {([$core xMin] + [$core xMax]) / 2.0}]
set chained   {}
set lengths   {}
for {set chain 0} {$chain < 16} {incr chain} {
  set side  [expr {$chain < 8 ? "west" : "east"}]
  set start [$block findBTerm "scan_in\[$chain\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} { fail "scan_in\[$chain\] is missing or open"; continue }
  set pin [[lindex [$start getBPins] 0] getBBox]
  if {($side eq "west" && [$pin xMin] != [$die xMin]) || ($side eq "east" && [$pin xMax] != [$die xMax])} {
    fail "scan_in\[$chain\] is not on the $side edge"
  }

  set flops {}
  set sum_x 0.0
  set next  [scan_next [$start getNet]]
  while {[llength $next] == 1 && [lindex $next 0 0] eq "flop"} {
    set flop [lindex $next 0 1]
    if {[dict exists $chained [$flop getName]]} { fail "chain $chain meets [$flop getName] twice"; break }
    dict set chained [$flop getName] $chain
    lappend flops $flop
    set box   [$flop getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set net   [[$flop findITerm QN] getNet]
    set next  [expr {$net eq "NULL" ? {} : [scan_next $net]}]
  }

  set end "scan_out\[$chain\]"
  if {[llength $next] != 1} {
    fail "chain $chain branches or stops after [llength $flops] flops"
  } elseif {[[lindex $next 0 1] getName] ne $end} {
    fail "chain $chain ends on [[lindex $next 0 1] getName], not $end"
  } else {
    set pin [[lindex [[lindex $next 0 1] getBPins] 0] getBBox]
    if {($side eq "west" && [$pin xMin] != [$die xMin]) || ($side eq "east" && [$pin xMax] != [$die xMax])} {
      fail "$end is not on the $side edge"
    }
  }
  if {![llength $flops]} continue
  lappend lengths [llength $flops]

  set mean_x [expr {$sum_x / [llength $flops]}]
  if {($side eq "west") != ($mean_x < $centre_x)} {
    fail "chain $chain lies in the wrong half, its flops about x = [um $mean_x] um"
  }
  if {[string match u_reset_sync.release_first* [[lindex $flops end] getName]]} {
    fail "chain $chain ends on the reset synchronizer's first stage"
  }
}

if {[llength $lengths]} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set text "[llength $lengths] chains of $shortest to $longest flops, [dict size $chained] of $scan flops chained"
  if {[llength $lengths] != 16 || $longest - $shortest > 4 || [dict size $chained] != $scan} {
    fail $text
  } else {
    pass $text
  }
}

# scan_en reaches every SE pin through a tree: one cell at the port and no
# net of the tree driving more than 32 pins.
set enable [$block findBTerm scan_en]
set queue  [list [$enable getNet]]
set reached 0
set widest  0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads [llength [$net getITerms]]
  if {[$net getFirstOutput] ne "NULL"} { incr loads -1 }
  set widest [expr {max($widest, $loads)}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr reached
    }
  }
}
set port_loads [llength [[$enable getNet] getITerms]]
set text "scan_en reaches $reached SE pins, the port drives $port_loads cells and no net more than $widest"
if {$port_loads != 1 || $widest > 32 || $reached < $scan} { fail $text } else { pass $text }

# =============================================================================
# Routing layers
# =============================================================================

foreach {name want} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
  set value [setting $name]
  if {$value ne $want} { fail "$name is $value, expected $want" } else { pass "$name $value" }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all rules met"
