# -----------------------------------------------------------------------------
# status_hold.tcl : status-input hold cells trimmed from extracted parasitics
# -----------------------------------------------------------------------------

# The flow repairs hold on the status inputs before routing, from the
# global-route estimate of the capture clock, which reads the skew up to
# 8 ps too large at FF. Once extracted, the capture paths carry more delay
# than hold needs, and that delay binds setup at SS. This stage takes out
# one delay cell on each such path where hold at both corners keeps its
# margin without it, then routes the changed nets again.
set folder   $::env(REPORT_DIR)
set margin   10.0
set binding  60.0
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
# Delay cells to take out
# =============================================================================

# Each cell's delay at a corner is the step in arrival from its input pin
# to its output pin on the hold path of that corner.
proc cell_delays {path} {
  set delays {}
  set previous {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/Y$} $name -> inst] && $previous ne ""} {
      dict set delays $inst [expr {$arrival - $previous}]
    }
    set previous $arrival
  }
  return $delays
}

set block    [ord::get_db_block]
set removals {}
set log      [open $folder/removals.txt w]
puts $log [format "%-44s %8s %8s %8s %-12s %8s %8s" endpoint setup_ss hold_ss hold_ff cell delay_ss delay_ff]
foreach pin [get_pins -hierarchical {u_status_capture.status_bus*/D}] {
  set setup [get_property [find_timing_paths -path_delay max -to $pin -corner slow] slack]
  if {$setup >= $binding} { continue }
  set slow_path [find_timing_paths -path_delay min -to $pin -corner slow]
  set fast_path [find_timing_paths -path_delay min -to $pin -corner fast]
  set hold_slow [get_property $slow_path slack]
  set hold_fast [get_property $fast_path slack]
  set slow_delays [cell_delays $slow_path]
  set fast_delays [cell_delays $fast_path]

  # The longest cell that leaves both corners' hold at the margin, and only
  # one that drives a single pin, so that no other path loses it
  set best {}
  dict for {inst fast_delay} $fast_delays {
    if {![dict exists $slow_delays $inst]} { continue }
    set slow_delay [dict get $slow_delays $inst]
    set output [[$block findInst $inst] findITerm Y]
    if {[llength [[$output getNet] getITerms]] != 2} { continue }
    if {$hold_fast - $fast_delay < $margin || $hold_slow - $slow_delay < $margin} { continue }
    if {![llength $best] || $fast_delay > [lindex $best 1]} {
      set best [list $inst $fast_delay $slow_delay]
    }
  }
  if {[llength $best]} {
    lassign $best inst fast_delay slow_delay
    lappend removals $inst
    puts $log [format "%-44s %8.1f %8.1f %8.1f %-12s %8.1f %8.1f" [get_full_name $pin] $setup $hold_slow $hold_fast \
      $inst $slow_delay $fast_delay]
  }
}
close $log
if {![llength $removals]} { error "no status-input delay cell can be taken out" }

# =============================================================================
# Edit and route
# =============================================================================

source flow/rce_route_layers.tcl
remove_fillers
global_route -start_incremental

# The cell's load joins its input net, whose wires are routed again.
set changed {}
foreach name $removals {
  set inst   [$block findInst $name]
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend changed $input
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

global_route -end_incremental
detailed_route -output_drc $folder/route_drc.rpt -verbose 1

set fill {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fill
global_connect
check_placement -verbose

write_db $::env(ECO_DB)
puts "Status hold: [llength $removals] delay cells taken out"

# =============================================================================
# After
# =============================================================================

worst_paths $folder/after.txt
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  error "the trimmed layout misses timing at the flow's extraction"
}
