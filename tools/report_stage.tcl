# -----------------------------------------------------------------------------
# report_stage.tcl : timing, area and congestion of a layout stage
# -----------------------------------------------------------------------------

# Setup is timed at SS and hold at SS and FF, with the functional
# constraints on the built tree. Wires are estimated from placement after
# the tree, and a routed layout is extracted.
set folder $::env(REPORT_DIR)
set stage  $::env(STAGE)

set platform $::env(FLOW_HOME)/platforms/asap7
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

if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
}

# =============================================================================
# Timing
# =============================================================================

# Worst over both corners: setup binds at SS, hold at either.
report_worst_slack -max -digits 1                                            > $folder/timing.txt
report_tns -max -digits 1                                                    >> $folder/timing.txt
report_worst_slack -min -digits 1                                            >> $folder/timing.txt
report_tns -min -digits 1                                                    >> $folder/timing.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1                                > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1                                > $folder/hold_paths.txt
report_clock_skew -digits 1                                                  > $folder/clock_skew.txt

# =============================================================================
# Cells and utilization
# =============================================================================

# Taps, fill and decap cells are left out, as in the floorplan check.
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDefUnits]
set cells  0
set slvt   0
set area   0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $size}]
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $folder/area.txt w]
puts $report [format "%-28s %10d" "standard cells" $cells]
puts $report [format "%-28s %10.1f um2" "standard-cell area" $area]
puts $report [format "%-28s %10.1f um2" "macro area" $macros]
puts $report [format "%-28s %10.1f um2" "core area" $core_area]
puts $report [format "%-28s %10.1f %%" "utilization" [expr {100 * $area / ($core_area - $macros)}]]
puts $report [format "%-28s %10.1f %%" "SLVT share of cells" [expr {100.0 * $slvt / $cells}]]
close $report
