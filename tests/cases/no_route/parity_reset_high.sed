# -----------------------------------------------------------------------------
# parity_reset_high.sed : parity flag set by reset
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv.
# STATUS.parity_error then reads 1 after every reset.
s/^      parity_flag   <= 1'b0;$/      parity_flag   <= 1'b1;/
