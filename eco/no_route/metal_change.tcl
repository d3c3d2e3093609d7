# -----------------------------------------------------------------------------
# metal_change.tcl : spare cells rewired and the changed nets routed
# -----------------------------------------------------------------------------

# Every cell keeps its master and place, fill cells included, so only
# metal and vias change. The patch file names the nets to create and the
# pins to move; a spare's input leaves its tie net when it is moved. The
# changed nets route on the layers of the change's budget alone, and every
# other wire is held as it is.
set folder   $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source $::env(ROUTE_HOOKS)

# =============================================================================
# Design and extracted parasitics
# =============================================================================

define_corners slow fast
foreach {corner process} {slow SS fast FF} {
  foreach flavour {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}
read_db $::env(LAYOUT_DB)

set ::env(PLATFORM_DIR) $platform
source flow/rce_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)

proc worst_paths {file} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 1 >  $file
  report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $file
  report_worst_slack -max -digits 1 >> $file
  report_worst_slack -min -digits 1 >> $file
}

worst_paths $folder/before.txt

# =============================================================================
# Layer budget
# =============================================================================

# ROUTE_LAYERS gives the lowest and highest routing layer of the change,
# such as M2-M4. The budget holds those layers and the cuts from V1 up to
# the highest, since every pin is on M1 and is reached through V1.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
lassign [split $::env(ROUTE_LAYERS) -] bottom_name top_name
set bottom_level [[$tech findLayer $bottom_name] getRoutingLevel]
set top_level    [[$tech findLayer $top_name] getRoutingLevel]
set budget {}
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
    if {$level >= $bottom_level && $level <= $top_level} {
      lappend budget [$layer getName]
    }
  } elseif {$type eq "CUT"} {
    set upper [$layer getUpperLayer]
    if {$upper ne "NULL" && [$upper getRoutingLevel] >= $bottom_level && [$upper getRoutingLevel] <= $top_level} {
      lappend budget [$layer getName]
    }
  }
}
puts "Metal change budget: $budget"

# A via counts on its cut layer, and a wire or patch on its metal layer.
proc shape_list {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} { return $shapes }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set cut [$via getBottomLayer]
      set cut [$cut getUpperLayer]
      lassign [$shape getViaXY] x y
      lappend shapes [list [$cut getName] via [$via getName] $x $y]
    } else {
      set box [$shape getBox]
      lappend shapes [list [[$shape getTechLayer] getName] wire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc outside_budget {shapes} {
  set outside {}
  foreach shape $shapes {
    if {[lindex $shape 0] ni $::budget} { lappend outside $shape }
  }
  return $outside
}

# =============================================================================
# Patch
# =============================================================================

set cells_before [llength [$block getInsts]]
set patch [open $::env(PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} { continue }
  lappend lines [split $line "\t"]
}
close $patch

# New nets first, since a pin may move onto a net that a later line makes
set new_nets {}
foreach fields $lines {
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} { error "net $name is already in the layout" }
      lappend new_nets [odb::dbNet_create $block $name]
    }
    connect {}
    default { error "unknown patch line: [join $fields]" }
  }
}

proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touch
}

set layout_nets {}
foreach fields $lines {
  if {[lindex $fields 0] ne "connect"} { continue }
  lassign $fields - inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "cell $inst_name has no pin $pin" }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend layout_nets $old
    lappend lost([$old getName]) $iterm
  }
  $net setDoNotTouch 0
  move_pin $iterm $net
  $inst setDoNotTouch 1
  if {$net ni $new_nets} {
    lappend layout_nets $net
    lappend gained($net_name) $iterm
  }
}
if {[llength [$block getInsts]] != $cells_before} { error "the patch changed the number of cells" }
set layout_nets [lsort -unique $layout_nets]
set changed [concat $new_nets $layout_nets]

# =============================================================================
# Held wires
# =============================================================================

# Every other signal net becomes special for the route, which holds its
# wires as they are, and its wire is fingerprinted to show it unchanged.
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} { continue }
  set wire [$net getWire]
  if {$wire ne "NULL"} { set print($net) [list [$wire length] [$wire count] [$wire getLength]] }
  $net setSpecial
  lappend held $net
}

# A net of the layout whose wire leaves the budget is held in the first
# route. Its new pins and its pin nearest them form a branch net, routed in
# the budget and joined to the net afterwards, so that the router cannot
# tap the net's wire off the budget. Where such a net loses pins, the
# second route cuts its wire back from them.
# A held net left with no pin, once its branches take theirs, would lose
# its whole wire in the trim, off the budget too, so the stage stops there.
proc trim_held {net} {
  set name [$net getName]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    set shape [lindex $::off_budget($name) 0]
    lassign [lrange $shape [expr {[lindex $shape 1] eq "via" ? 3 : 2}] end] x y
    set unit [$::block getDbUnitsPerMicron]
    error "net $name loses its last load, and its wire has [lindex $shape 0] at\
      ([expr {double($x) / $unit}], [expr {double($y) / $unit}]) off the budget $::budget"
  }
  lappend ::trimmed $net
}

set tap_length [expr {int(0.15 * [$block getDbUnitsPerMicron])}]
set branches {}
set first   $new_nets
set trimmed {}
foreach net $layout_nets {
  set name [$net getName]
  set before($name) [shape_list $net]
  set off_budget($name) [outside_budget $before($name)]
  if {![llength $off_budget($name)]} {
    lappend first $net
    continue
  }
  $net setSpecial
  if {![info exists gained($name)]} {
    if {[info exists lost($name)]} { trim_held $net }
    continue
  }

  # Each new pin joins the net at its nearest pin that is long enough for
  # a second via beside the net's own, so that the router can reach it.
  set groups {}
  foreach pin $gained($name) {
    lassign [$pin getAvgXY] - x0 y0
    set tap ""
    foreach iterm [$net getITerms] {
      if {$iterm in $gained($name)} { continue }
      set box [[$iterm getMTerm] getBBox]
      if {max([$box dx], [$box dy]) < $::tap_length} { continue }
      lassign [$iterm getAvgXY] - x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$tap eq "" || $distance < $nearest} {
        set tap $iterm
        set nearest $distance
      }
    }
    if {$tap eq ""} { error "net $name has no pin to join a branch to" }
    dict lappend groups $tap $pin
  }
  set index 0
  dict for {tap pins} $groups {
    set branch [odb::dbNet_create $block "${name}_branch_$index"]
    lappend pins $tap
    foreach iterm $pins { move_pin $iterm $branch }
    lappend branches [list $net $branch $pins]
    lappend first $branch
    puts "Metal change: $name held, branch $index to [[$tap getInst] getName]/[[$tap getMTerm] getName]"
    incr index
  }

  if {[info exists lost($name)]} {
    trim_held $net
  }}

# =============================================================================
# Route the changed nets
# =============================================================================

# Wires off the budget are first cut back from the pins that their nets
# lose, with every other net held, so that no stub of theirs is left on a
# moved pin when the budget's route starts.
source flow/rce_route_layers.tcl
foreach net $first { $net setSpecial }
if {[llength $trimmed]} {
  foreach net $trimmed { $net clearSpecial }
  route_changed $trimmed M2-M7 $folder/trim_drc.rpt
  foreach net $trimmed { $net setSpecial }
}
foreach net $first { $net clearSpecial }

# The new nets, the branches and the nets within the budget
set_routing_layers -signal $::env(ROUTE_LAYERS) -clock M4-M7
keep_to_layers $first $::env(ROUTE_LAYERS)
global_route -start_incremental
global_route -end_incremental
route_changed $first $::env(ROUTE_LAYERS) $folder/route_drc.rpt

foreach item $branches {
  lassign $item net branch pins
  foreach iterm $pins { move_pin $iterm $net }
  if {[$branch getWire] eq "NULL"} { error "branch [$branch getName] has no wire" }
  [$net getWire] append [$branch getWire]
  odb::dbNet_destroy $branch
}

# A last route mends what the first left beside the branches' joints,
# whose pins were shared with a held net until then. The flow's layer
# range is set again.
set changed [concat $new_nets $layout_nets]
foreach net $changed { $net clearSpecial }
route_changed $changed M2-M7 $folder/last_drc.rpt

foreach net $held { $net clearSpecial }
global_connect
check_placement -verbose

# =============================================================================
# Checks
# =============================================================================

set faults [check_route $folder/check_drc.rpt]
if {$faults} { error "the changed layout has $faults routing faults ($folder/check_drc.rpt)" }

set moved 0
foreach net $held {
  if {![info exists print($net)]} { continue }
  set wire [$net getWire]
  if {$wire eq "NULL" || [list [$wire length] [$wire count] [$wire getLength]] ne $print($net)} {
    puts "FAIL: held net [$net getName] has other wires"
    incr moved
  }
}
if {$moved} { error "$moved held nets changed" }

# Shapes off the budget must be those of the final drop, net by net
set off 0
foreach net $changed {
  set name [$net getName]
  set after [outside_budget [shape_list $net]]
  set was [expr {[info exists off_budget($name)] ? $off_budget($name) : {}}]
  foreach shape $after {
    if {[set index [lsearch -exact $was $shape]] >= 0} {
      set was [lreplace $was $index $index]
    } else {
      puts "FAIL: net $name adds [lindex $shape 0] [lrange $shape 1 end]"
      incr off
    }
  }
  foreach shape $was {
    puts "FAIL: net $name loses [lindex $shape 0] [lrange $shape 1 end]"
    incr off
  }
}
if {$off} { error "$off shapes of the changed nets lie off the budget $budget" }

write_db $::env(ECO_DB)

set names [open $folder/changed_nets.txt w]
foreach net $changed { puts $names [$net getName] }
close $names
puts "Metal change: [llength $changed] nets routed again on $budget, [llength $held] held"

# =============================================================================
# After
# =============================================================================

worst_paths $folder/after.txt

# Paths through the new nets, with the worst at each corner
set through {}
foreach net $new_nets { lappend through [get_nets [$net getName]] }
report_checks -path_delay max -corner slow -through $through -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 > $folder/change_paths.txt
report_checks -path_delay min -corner fast -through $through -group_path_count 5 -endpoint_path_count 1 \
  -digits 1 >> $folder/change_paths.txt
foreach net $new_nets {
  report_checks -path_delay max -corner slow -through [get_nets [$net getName]] -digits 1 >> $folder/change_paths.txt
  report_checks -path_delay min -corner fast -through [get_nets [$net getName]] -digits 1 >> $folder/change_paths.txt
}
report_check_types -max_slew -max_capacitance -violators -digits 3 > $folder/electrical.txt
set electrical [open $folder/electrical.txt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  error "the changed layout misses timing at the flow's extraction"
}
if {$violations} { error "the changed layout has $violations slew or load violations at the flow's extraction" }
