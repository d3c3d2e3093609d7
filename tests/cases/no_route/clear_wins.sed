# -----------------------------------------------------------------------------
# clear_wins.sed : a clear that wins over a no-route response
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. A
# no-route response in the cycle in which a clear takes effect is then lost.
s/^      no_route_flag <= no_route | (no_route_flag & ~no_route_clear);$/      no_route_flag <= (no_route | no_route_flag) \& ~no_route_clear;/
