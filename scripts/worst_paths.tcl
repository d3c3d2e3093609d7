# -----------------------------------------------------------------------------
# worst_paths.tcl : worst setup or hold paths with their delay split
# -----------------------------------------------------------------------------

set corner $::env(CORNER)
set check  $::env(CHECK)
set count  5

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# =============================================================================
# Paths
# =============================================================================

set kind [expr {$check eq "setup" ? "max" : "min"}]
set report $::env(OUT_DIR)/worst_${check}_$corner.rpt
report_checks -path_delay $kind -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
  -fields {input_pin} -digits 4 > $report

# Pipe strips, west to east, from the SRAM banks
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set bounds {}
for {set pipe 1} {$pipe < 4} {incr pipe} {
  lappend bounds [[[$block findInst u_pipe$pipe.u_route_table.u_bank0.u_ram] getBBox] xMin]
}
proc strip_of {x} {
  set strip 0
  foreach bound $::bounds { if {$x >= $bound} { incr strip } }
  return $strip
}

# =============================================================================
# Delay split
# =============================================================================

# The Liberty files count in ps. In the data path an input pin's line
# carries the wire delay into it and an output pin's line the cell's delay.
set out [open $::env(OUT_DIR)/worst_${check}_$corner.txt w]
puts $out [join {start end slack_ps stages cell_ps wire_ps strips} "\t"]
set in_path 0
set lines [split [read [open $report]] "\n"]
foreach line $lines {
  if {[regexp {^Startpoint: (\S+)} $line -> start]} {
    set cell 0.0; set wire 0.0; set stages 0; set strips {}; set in_path 0
    continue
  }
  if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
  if {[regexp {data arrival time} $line]} { set in_path 0 }
  if {[regexp {^\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell_name]} {
    if {$pin eq $start || [string first "$start/" $pin] == 0} { set in_path 1 }
    if {!$in_path} continue
    if {$cell_name eq "in" || $cell_name eq "out"} continue
    set instance [get_cells -of_objects [get_pins $pin]]
    set location [[sta::sta_to_db_inst $instance] getLocation]
    dict set strips [strip_of [lindex $location 0]] 1
    if {[get_property [get_pins $pin] direction] eq "input"} {
      set wire [expr {$wire + $delay}]
    } else {
      set cell [expr {$cell + $delay}]
      incr stages
    }
  }
  if {[regexp {^\s+(-?[0-9.]+)\s+slack} $line -> slack]} {
    puts $out [join [list $start $end [format %.1f $slack] $stages \
      [format %.1f $cell] [format %.1f $wire] [join [lsort -integer [dict keys $strips]] ,]] "\t"]
  }
}
close $out
puts "wrote $::env(OUT_DIR)/worst_${check}_$corner.txt"
