# -----------------------------------------------------------------------------
# rce_func.sdc : functional mode constraints (ps, fF)
# -----------------------------------------------------------------------------

# =============================================================================
# Clock clk
# =============================================================================

create_clock -name clk -period 959.6 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan and test mode are held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 5 [all_outputs]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# =============================================================================
# Interfaces, against the mean clock arrival at the registers
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Requests and responses
set request_inputs   [get_ports {req_valid[*] req_data[*]}]
set request_outputs  [get_ports {req_ready[*] rsp_valid[*] rsp_data[*]}]
set_input_delay  {*}$outside -max 385 $request_inputs
set_input_delay  {*}$outside -min 0   $request_inputs
set_output_delay {*}$outside -max 385 $request_outputs
set_output_delay {*}$outside -min 0   $request_outputs

# Crossbar status
set status_inputs    [get_ports {xbar_status[*]}]
set_input_delay  {*}$outside -max 480 $status_inputs
set_input_delay  {*}$outside -min 0   $status_inputs

# Configuration streams
set config_inputs    [get_ports {cfg_in_valid cfg_in_last cfg_in_data[*] cfg_out_ready}]
set config_outputs   [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data[*]}]
set_input_delay  {*}$outside -max 430 $config_inputs
set_input_delay  {*}$outside -min 0   $config_inputs
set_output_delay {*}$outside -max 430 $config_outputs
set_output_delay {*}$outside -min 0   $config_outputs

# Scan chains. scan_in reaches only the flops' scan inputs, which scan_en
# holds off here, and scan_out carries the last flop of each chain, which
# nothing samples in functional operation. Both keep the configuration
# budget, so that every port is constrained in every mode.
set scan_inputs      [get_ports {scan_in[*]}]
set scan_outputs     [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 430 $scan_inputs
set_input_delay  {*}$outside -min 0   $scan_inputs
set_output_delay {*}$outside -max 430 $scan_outputs
set_output_delay {*}$outside -min 0   $scan_outputs

# =============================================================================
# Exceptions
# =============================================================================

# rst_n is asynchronous and feeds only the two-flop synchronizer. Its wire to
# the first stage is bounded to one period, and it has no hold relation.
set_max_delay 959.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
