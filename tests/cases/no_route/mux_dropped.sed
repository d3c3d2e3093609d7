# -----------------------------------------------------------------------------
# mux_dropped.sed : STATUS read without the no_route flag
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv.
# STATUS bit 2 then always reads 0.
s/^      REG_STATUS:    register_value = {29'd0, no_route_flag, parity_flag, sweep_done};$/      REG_STATUS:    register_value = {29'd0, 1'b0, parity_flag, sweep_done};/
