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

# =============================================================================
# Crossbar status
# =============================================================================

# The status inputs' hold is repaired with no margin beyond sign-off's 8 ps
# uncertainty, so their minimum input delay is raised here by the flow's
# 10 ps hold margin. A delay cell on these paths costs about 2.5 times its
# fast-corner delay in setup at SS, and the estimates at the tree and at
# global routing read their clock skew 8 to 25 ps worse than extraction, so
# the full margin over-fixed them by one cell. Sign-off times them from the
# functional constraints, with a minimum input delay of 0.
set_input_delay  {*}$outside -min 10 $status_inputs
