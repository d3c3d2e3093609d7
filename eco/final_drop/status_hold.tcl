# -----------------------------------------------------------------------------
# status_hold.tcl : status-input hold cells trimmed from extracted parasitics
# -----------------------------------------------------------------------------

# The flow repairs hold on the status inputs before routing, from the
# global-route estimate of the capture clock, which reads the skew up to
# 8 ps too large at FF. Once extracted, the capture paths carry more delay
# than hold needs, and that delay binds setup at SS. This stage takes out
# one delay cell on each such path where hold at both corners keeps its
# margin without it, or else puts a smaller delay cell in place of the
# longest, then routes the changed nets again.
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

# Each cell's delay on a path is the step in arrival from its input pin to
# its output pin.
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
set swaps    {}
set log      [open $folder/removals.txt w]
puts $log [format "%-44s %8s %-12s %-14s %8s %8s" endpoint setup_ss cell change hold_ss hold_ff]

# Hold slack at SS and FF of the paths through a cell to an endpoint
proc hold_through {inst pin} {
  set through [get_pins $inst/Y]
  lmap corner {slow fast} {
    get_property [find_timing_paths -path_delay min -through $through -to $pin -corner $corner] slack
  }
}

foreach pin [get_pins -hierarchical {u_status_capture.status_bus*/D}] {
  set setup_path [find_timing_paths -path_delay max -to $pin -corner slow]
  set setup      [get_property $setup_path slack]
  if {$setup >= $binding} { continue }

  # Delay cells on the setup path that drive a single pin, so that no
  # other path loses them, each judged by the hold paths through it: the
  # endpoint's own hold path can come from another input.
  set cells {}
  dict for {inst gain} [cell_delays $setup_path] {
    set output [[$block findInst $inst] findITerm Y]
    if {[llength [[$output getNet] getITerms]] == 2} { lappend cells [list $inst $gain] }
  }
  set cells [lsort -real -decreasing -index 1 $cells]

  # The longest cell whose removal leaves both corners' hold at the margin
  set change {}
  foreach entry $cells {
    set inst [lindex $entry 0]
    set through   [get_pins $inst/Y]
    set slow_path [find_timing_paths -path_delay min -through $through -to $pin -corner slow]
    set fast_path [find_timing_paths -path_delay min -through $through -to $pin -corner fast]
    set hold_slow [expr {[get_property $slow_path slack] - [dict get [cell_delays $slow_path] $inst]}]
    set hold_fast [expr {[get_property $fast_path slack] - [dict get [cell_delays $fast_path] $inst]}]
    if {$hold_slow >= $margin && $hold_fast >= $margin} {
      set change [list $inst removed $hold_slow $hold_fast]
      lappend removals $inst
      break
    }
  }

  # Otherwise the longest cell takes the smallest delay cell that keeps
  # the margin. Each smaller one is narrower, so it fits in place, and the
  # nets on its pins are routed again.
  if {![llength $change] && [llength $cells]} {
    set inst     [lindex $cells 0 0]
    set original [get_property [get_cells $inst] ref_name]
    foreach smaller {HB1xp67 HB2xp67 HB3xp67} {
      set master ${smaller}_ASAP7_75t_R
      if {[[[ord::get_db] findMaster $master] getWidth] >= [[[$block findInst $inst] getMaster] getWidth]} { break }
      replace_cell $inst $master
      lassign [hold_through $inst $pin] hold_slow hold_fast
      if {$hold_slow >= $margin && $hold_fast >= $margin} {
        set change [list $inst "to $smaller" $hold_slow $hold_fast]
        lappend swaps [list $inst $original $master]
        break
      }
    }
    if {![llength $change]} { replace_cell $inst $original }
  }

  if {[llength $change]} {
    puts $log [format "%-44s %8.1f %-12s %-14s %8.1f %8.1f" [get_full_name $pin] $setup {*}$change]
  }
}
close $log
if {![llength $removals] && ![llength $swaps]} { error "no status-input delay cell can be taken out or made smaller" }

# The smaller cells go back until routing starts, so that the incremental
# router sees each change.
foreach swap $swaps {
  lassign $swap inst original master
  replace_cell $inst $original
}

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
foreach swap $swaps {
  lassign $swap name original master
  replace_cell $name $master
  set inst [$block findInst $name]
  lappend changed [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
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
puts "Status hold: [llength $removals] delay cells taken out, [llength $swaps] made smaller"

# =============================================================================
# After
# =============================================================================

worst_paths $folder/after.txt
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
  error "the trimmed layout misses timing at the flow's extraction"
}
