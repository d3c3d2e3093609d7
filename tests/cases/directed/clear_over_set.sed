# -----------------------------------------------------------------------------
# clear_over_set.sed : DOWN clear that wins over a setting event
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's copy of rtl/rce_pipe_config.sv. A
# port set by the status or a reroute in the clear's cycle is then cleared.
s/down_ports <= down_set | (down_ports & ~down_clear);/down_ports <= (down_set | down_ports) \& ~down_clear;/
