# -----------------------------------------------------------------------------
# metal_change.tcl : spare cells rewired and the changed nets routed
# -----------------------------------------------------------------------------

# Every cell keeps its master and place, fill cells included, so only
# metal and vias change. The patch file names the nets to create and the
# pins to move; a spare's input leaves its tie net when it is moved.
set folder   $::env(REPORT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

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
# Patch
# =============================================================================

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set changed {}
set patch [open $::env(PATCH)]
set lines {}
while {[gets $patch line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} { continue }
  lappend lines [split $line "\t"]
}
close $patch

# New nets first, since a pin may move onto a net that a later line makes
foreach fields $lines {
  switch [lindex $fields 0] {
    net {
      set name [lindex $fields 1]
      if {[$block findNet $name] ne "NULL"} { error "net $name is already in the layout" }
      lappend changed [odb::dbNet_create $block $name]
    }
    connect {}
    default { error "unknown patch line: [join $fields]" }
  }
}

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
    lappend changed $old
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch 1
  lappend changed $net
}
if {[llength [$block getInsts]] != $cells_before} { error "the patch changed the number of cells" }

# =============================================================================
# Route the changed nets
# =============================================================================

# A tie net that lost its last load keeps no wire.
set changed [lsort -unique $changed]
source flow/rce_route_layers.tcl
global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $folder/route_drc.rpt -verbose 1
global_connect
check_placement -verbose

write_db $::env(ECO_DB)

set names [open $folder/changed_nets.txt w]
foreach net $changed { puts $names [$net getName] }
close $names
puts "Metal change: [llength $changed] nets routed again"

# =============================================================================
# After
# =============================================================================

worst_paths $folder/after.txt

# Paths through the new nets, with the worst at each corner
set through {}
foreach net $changed {
  if {[string match "$::env(NET_PREFIX)_*" [$net getName]]} { lappend through [$net getName] }
}
set report [open $folder/change_paths.txt w]
close $report
foreach name $through {
  report_checks -path_delay max -corner slow -through [get_nets $name] -digits 1 >> $folder/change_paths.txt
  report_checks -path_delay min -corner fast -through [get_nets $name] -digits 1 >> $folder/change_paths.txt
}
report_check_types -max_slew -max_capacitance -violators -digits 3 > $folder/electrical.txt
set electrical [open $folder/electrical.txt]
set violations [regexp -all {VIOLATED} [read $electrical]]
close $electrical
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  error "the changed layout misses timing at the flow's extraction"
}
if {$violations} { error "the changed layout has $violations slew or load violations at the flow's extraction" }
