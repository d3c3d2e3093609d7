# -----------------------------------------------------------------------------
# flag_reset_high.sed : no_route flag set by reset
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. The
# flag then reads 1 after every reset.
s/^      no_route_flag <= 1'b0;$/      no_route_flag <= 1'b1;/
