# -----------------------------------------------------------------------------
# mux_swapped.sed : STATUS read with bits 1 and 2 swapped
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. The
# flags then read in each other's bit.
s/^      REG_STATUS:    register_value = {29'd0, no_route_flag, parity_flag, sweep_done};$/      REG_STATUS:    register_value = {29'd0, parity_flag, no_route_flag, sweep_done};/
