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
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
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

# The late clock arrival at a register is the capture clock delay of any
# path into its data pin.
set data_pins {}
foreach name [dict keys $registers] {
  set cell [get_cells $name]
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {D}} { lappend data_pins $pin }
  }
}
set arrival {}
foreach path [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  if {![$path is_check]} continue
  dict set arrival [get_full_name [[$path pin] instance]] [$path target_clk_delay]
}

set failures 0
set missing [expr {[dict size $registers] - [dict size $arrival]}]
foreach name [dict keys $registers] {
  if {![dict exists $arrival $name]} { puts "no clock arrival at $name" }
}
if {[dict size $registers] < 100 || $missing != 0} {
  puts "FAIL: $corner: [dict size $registers] port registers found, $missing without a clock arrival"
  incr failures
}

set values [dict values $arrival]
set mean   [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
set worst  0.0
set worst_register ""
dict for {name value} $arrival {
  set deviation [expr {abs($value - $mean)}]
  if {$deviation > $worst} { set worst $deviation; set worst_register $name }
}
set earliest [tcl::mathfunc::min {*}$values]
set latest   [tcl::mathfunc::max {*}$values]

set text [format "%s: %d port registers (%d launch outputs), insertion delay mean %.1f ps, %.1f to %.1f ps, worst %.1f ps from the mean at %s, at most %.1f ps" \
  $corner [dict size $arrival] $launched [expr {$mean * 1e12}] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] \
  [expr {$worst * 1e12}] $worst_register [expr {$allowed * 1e3}]]
if {$worst * 1e9 > $allowed} {
  puts "FAIL: $text"
  incr failures
} else {
  puts "ok:   $text"
}

puts "check_port_clocks: $failures failures"
exit [expr {$failures ? 1 : 0}]
