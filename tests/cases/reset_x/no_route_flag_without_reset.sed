# -----------------------------------------------------------------------------
# no_route_flag_without_reset.sed : no-route flag that keeps its start value
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rce_config.sv. The flag
# then stays unknown after reset, which a STATUS read returns.
s/^      no_route_flag <= 1'b0;$/      no_route_flag <= no_route_flag;/
