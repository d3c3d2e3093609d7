# -----------------------------------------------------------------------------
# rce_layout.sdc : layout constraints, functional and shift paths together
# -----------------------------------------------------------------------------

source $::env(RCE_FUNC_SDC)

# =============================================================================
# Scan shift paths on clk
# =============================================================================

# The layout repairs hold on the chains along with the functional paths.
# scan_en and test_mode are left free, so that every SI path is timed, and
# the scan ports keep only their shift-mode hold budget. Setup of the shift
# paths is met with margin at the functional period.
unset_case_analysis [get_ports {test_mode scan_en}]

set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
unset_path_exceptions -from $scan_inputs
unset_path_exceptions -to   $scan_outputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -min 0 $scan_outputs
