# -----------------------------------------------------------------------------
# rce_layout.sdc : layout constraints, functional and shift paths together
# -----------------------------------------------------------------------------

source $::env(RCE_FUNC_SDC)

# =============================================================================
# Scan shift paths on clk
# =============================================================================

# The layout repairs hold on the chains along with the functional paths.
# scan_en and test_mode are left free, so that every SI path is timed, and
# the scan ports keep only a hold budget. Setup of the shift paths is met
# with margin at the functional period.
unset_case_analysis [get_ports {test_mode scan_en}]

# In the shift mode the register nearest the mean arrival can sit 15 ps
# before the functional one, so the scan inputs are held 20 ps earlier here.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
unset_path_exceptions -from $scan_inputs
unset_path_exceptions -to   $scan_outputs
set_input_delay  {*}$outside -min -20 $scan_inputs
set_output_delay {*}$outside -min 0   $scan_outputs

# =============================================================================
# Transitions
# =============================================================================

# Repairs keep every slew under 200 ps on the estimated wires, so that the
# extracted ones stay under the libraries' 320 ps. Hold buffers on long wires
# into the SRAMs came out at 445 ps without it.
set_max_transition 200 [current_design]
