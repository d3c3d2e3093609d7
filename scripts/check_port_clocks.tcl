# -----------------------------------------------------------------------------
# check_port_clocks.tcl : clock arrival at the port registers
# -----------------------------------------------------------------------------

set corner  $::env(CORNER)
set period  0.9596
set allowed [expr {0.05 * $period}]

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach flavour {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    # The kit has two issues of the fast regular-Vt gates, and the first is
    # the one that sign-off reads.
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_def $::env(FINAL_DEF)
read_spef $::env(SPEF_DIR)/$corner.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(CASE)]} { source $::env(CASE) }

# =============================================================================
# Port registers
# =============================================================================

# Functional ports only; the scan ports have no budget against clk.
set inputs  [get_ports {req_valid* req_data* xbar_status* cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set outputs [get_ports {req_ready* rsp_valid* rsp_data* cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]

set registers {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [$path pin]
  if {![$path is_check]} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  dict set registers [get_full_name [$pin instance]] 1
}
set launched 0
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set start [[[$path path] start_path] pin]
  if {[$start is_top_level_port]} continue
  dict set registers [get_full_name [$start instance]] 1
  incr launched
}

# =============================================================================
# Clock arrival
# =============================================================================

# The late clock arrival at a register is the capture clock delay of a hold
# path into its data pin. Port budgets count from the mean over every
# register, so the mean is taken over all of them.
set arrival {}
foreach path [find_timing_paths -to [all_registers -edge_triggered -data_pins] -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1] {
  if {![$path is_check]} continue
  set name [get_full_name [[$path pin] instance]]
  if {[string match ICG* [get_property [[$path pin] instance] ref_name]]} continue
  dict set arrival $name [$path target_clk_delay]
}

set failures 0
set missing 0
foreach name [dict keys $registers] {
  if {![dict exists $arrival $name]} { puts "no clock arrival at $name"; incr missing }
}
if {[dict size $registers] < 100 || $missing != 0} {
  puts "FAIL: $corner: [dict size $registers] port registers found, $missing without a clock arrival"
  incr failures
}

set values [dict values $arrival]
set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set worst  0.0
set worst_register ""
set port_values {}
foreach name [dict keys $registers] {
  if {![dict exists $arrival $name]} continue
  set value [dict get $arrival $name]
  lappend port_values $value
  set deviation [expr {abs($value - $mean)}]
  if {$deviation > $worst} { set worst $deviation; set worst_register $name }
}
set earliest [tcl::mathfunc::min {*}$port_values]
set latest   [tcl::mathfunc::max {*}$port_values]

set text [format "%s: mean clock arrival %.1f ps over %d registers, %d port registers (%d launch outputs) from %.1f to %.1f ps, worst %.1f ps from the mean at %s, at most %.1f ps" \
  $corner [expr {$mean * 1e12}] [dict size $arrival] [llength $port_values] $launched [expr {$earliest * 1e12}] [expr {$latest * 1e12}] \
  [expr {$worst * 1e12}] $worst_register [expr {$allowed * 1e3}]]
if {$worst * 1e9 > $allowed} {
  puts "FAIL: $text"
  incr failures
} else {
  puts "ok:   $text"
}

puts "check_port_clocks: $failures failures"
exit [expr {$failures ? 1 : 0}]
