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
set_input_delay  {*}$outside -min -20 $scan_inputs
set_output_delay {*}$outside -min 0   $scan_outputs
