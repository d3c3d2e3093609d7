# -----------------------------------------------------------------------------
# down_latch_without_reset.sed : down latch that keeps its start value
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's copy of rce_config.sv. The down
# bits then stay unknown after reset, which only an ordered lookup to
# another group reads.
s/^      down_ports <= '0;$/      down_ports <= down_ports;/
