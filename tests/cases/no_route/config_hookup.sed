# -----------------------------------------------------------------------------
# config_hookup.sed : configuration unit fed the parity error as no_route
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce.sv. Only a
# parity error then sets the flag.
s/^    \.no_route            (no_route),$/    .no_route            (parity_error),/
