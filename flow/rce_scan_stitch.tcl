# -----------------------------------------------------------------------------
# rce_scan_stitch.tcl : scan chains and scan_en tree by location
# -----------------------------------------------------------------------------

# The flow sources this file inside a proc, so the procs below find the
# design themselves rather than through global variables.
set block [ord::get_db_block]
set core  [$block getCoreArea]

proc rce_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A new cell goes to the site nearest the given point; detailed placement
# legalizes it with the rest.
proc rce_add_cell {master_name name x y} {
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set site       [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set master     [[ord::get_db] findMaster $master_name]
  set inst       [odb::dbInst_create $block $master $name]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - $row_height / 2, [$core yMin]), [$core yMax] - $row_height)}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# =============================================================================
# Chain order
# =============================================================================

# Flops in shift order along one column: row by row, east and west in turn,
# upward or downward.
proc rce_serpentine {flops upward} {
  set block      [ord::get_db_block]
  set bottom     [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {($y - $bottom) / $row_height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list [expr {$upward ? $row : -$row}] $along $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops [list $inst {*}[rce_centre $inst]]
}
set flops [lsort -integer -index 1 $flops]

# The west half of the flops, by x, fills chains 0 to 7 and the east half
# chains 8 to 15. Each half is cut into eight strips of equal count, west to
# east. A chain runs up the west side of its strip and down the east side,
# so that it starts and ends near the pins below the SRAM band.
set chains {}
set half [expr {([llength $flops] + 1) / 2}]
foreach side [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
  set count [llength $side]
  for {set strip 0} {$strip < 8} {incr strip} {
    set first [expr {round($count * $strip / 8.0)}]
    set last  [expr {round($count * ($strip + 1) / 8.0) - 1}]
    set part  [lsort -integer -index 1 [lrange $side $first $last]]
    set middle [expr {[llength $part] / 2}]
    lappend chains [concat [rce_serpentine [lrange $part 0 [expr {$middle - 1}]] 1] \
                           [rce_serpentine [lrange $part $middle end] 0]]
  }
}

# The reset synchronizer's second stage moves to follow its first stage, so
# that the first stage's QN reaches only the second stage and never ends a
# chain.
set first_stage  [$block findInst {u_reset_sync.release_first$_DFF_P_}]
set second_stage [$block findInst {u_reset_sync.release_second$_DFF_P_}]
if {$first_stage eq "NULL" || $second_stage eq "NULL"} {
  error "the reset synchronizer's flops are missing"
}
set chains [lmap chain $chains { lsearch -all -inline -not -exact $chain $second_stage }]
set chains [lmap chain $chains {
  set at [lsearch -exact $chain $first_stage]
  expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second_stage]}
}]

# =============================================================================
# Stitching
# =============================================================================

# scan_out is tied low in the netlist until now.
set tied_net [[$block findBTerm {scan_out[0]}] getNet]
foreach iterm [$tied_net getITerms] {
  if {![string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
    error "scan_out is driven by [[$iterm getInst] getName], not a tie cell"
  }
  odb::dbInst_destroy [$iterm getInst]
}
foreach bterm [$tied_net getBTerms] { $bterm disconnect }
odb::dbNet_destroy $tied_net

# Each port gets a buffer, which the outside sees as load or driver. The
# scan_in buffer stands at its pin and the scan_out buffer beside the last
# flop, so that no flop's QN drives the long wire to the edge.
set record [open $::env(RCE_SCAN_CHAINS) w]
puts $record "# chain  flops  inversions  scan_in  scan_out, then the flops from scan_in on"
for {set chain 0} {$chain < 16} {incr chain} {
  set order    [lindex $chains $chain]
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set in_pin   [[lindex [$scan_in getBPins] 0] getBBox]

  set buffer [rce_add_cell BUFx2_ASAP7_75t_R scan_in${chain}_buffer [$in_pin xMin] [$in_pin yMin]]
  [$buffer findITerm A] connect [$scan_in getNet]
  set previous [odb::dbNet_create $block scan_in${chain}_buffered]
  [$buffer findITerm Y] connect $previous

  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
  }

  set buffer [rce_add_cell BUFx2_ASAP7_75t_R scan_out${chain}_buffer {*}[rce_centre [lindex $order end]]]
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net

  # SDFH and SDFL have only QN, so each flop inverts what it shifts on.
  set inversions 0
  foreach flop $order {
    if {[$flop findITerm QN] ne "NULL"} { incr inversions }
  }
  puts $record "chain $chain [llength $order] $inversions scan_in\[$chain\] scan_out\[$chain\]"
  foreach flop $order { puts $record "  [$flop getName]" }
}
close $record

# =============================================================================
# scan_en tree
# =============================================================================

# Split a list of {object x y} at the median of its longer side until each
# part holds at most limit items.
proc rce_clusters {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items  [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set middle [expr {[llength $items] / 2}]
  concat [rce_clusters [lrange $items 0 [expr {$middle - 1}]] $limit] \
         [rce_clusters [lrange $items $middle end] $limit]
}

# A buffer at the mean place of each cluster drives it.
# Buffers and nets take different names, or the netlist cannot be read back.
proc rce_drive {clusters master prefix} {
  set block   [ord::get_db_block]
  set drivers {}
  set index 0
  foreach cluster $clusters {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 1 }]] / double([llength $cluster]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $cluster { lindex $item 2 }]] / double([llength $cluster]))}]
    set buffer [rce_add_cell $master ${prefix}_buffer_$index $x $y]
    set net    [odb::dbNet_create $block ${prefix}_$index]
    [$buffer findITerm Y] connect $net
    foreach item $cluster { [lindex $item 0] connect $net }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# The placer buffers scan_en while it places, with buffers and pairs of
# inverters, and the port has its buffer. These are removed and every SE pin
# is gathered, so that the tree is built once, by location.
set enable  [[$block findBTerm scan_en] getNet]
set sinks   {}
set removed {}
set queue   [list $enable 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)[0-9x]} $master -> kind]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
      lappend removed $inst
    } elseif {[[$iterm getMTerm] getName] eq "SE" && !$inverted} {
      $iterm disconnect
      lappend sinks [list $iterm {*}[rce_centre $inst]]
    } else {
      error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] ($master) [expr {$inverted ? "inverted" : ""}], not only SE pins"
    }
  }
}
foreach inst $removed {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
}

# Leaves drive at most 32 SE pins, branches at most 16 leaves, and the root
# at the pin drives the branches.
set leaves   [rce_drive [rce_clusters $sinks 32] BUFx4_ASAP7_75t_R scan_en_leaf]
set branches [rce_drive [rce_clusters $leaves 16] BUFx8_ASAP7_75t_R scan_en_branch]
set pin      [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root     [lindex [rce_drive [list $branches] BUFx12f_ASAP7_75t_R scan_en_root] 0 0]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
[$root getInst] setLocation [$core xMin] [expr {[$core yMin] + (([$pin yMin] - [$core yMin]) / $row_height) * $row_height}]
$root connect $enable

# New buffers join the supplies by the grid's connection rules
global_connect

puts "Scan stitch: [llength $chains] chains of [lsort -integer -unique [lmap chain $chains { llength $chain }]] flops,\
  scan_en to [llength $sinks] SE pins by [llength $leaves] leaves and [llength $branches] branches"
