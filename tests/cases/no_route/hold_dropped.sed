# -----------------------------------------------------------------------------
# hold_dropped.sed : no_route flag without its hold term
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. The
# flag is then 1 only in the cycle of each no-route response.
s/^      no_route_flag <= no_route | (no_route_flag & ~no_route_clear);$/      no_route_flag <= no_route;/
