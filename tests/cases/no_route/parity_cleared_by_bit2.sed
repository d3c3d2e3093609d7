# -----------------------------------------------------------------------------
# parity_cleared_by_bit2.sed : parity flag cleared by the no_route clear
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. A
# write of data bit 2 then clears parity_error, and a write of bit 1 leaves
# it.
s/^      parity_flag   <= parity_error | (parity_flag & ~status_clear);$/      parity_flag   <= parity_error | (parity_flag \& ~no_route_clear);/
