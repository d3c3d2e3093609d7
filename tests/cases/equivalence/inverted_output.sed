# -----------------------------------------------------------------------------
# inverted_output.sed : placed netlist with one output buffer inverting
# -----------------------------------------------------------------------------
# Applied with sed -f to the netlist that the equivalence check compares. It
# turns the output buffer in front of cfg_in_ready, whatever its size, into
# an inverter.
/^ [A-Za-z0-9_]* output[0-9]* (/{
  N
  /\.Y(cfg_in_ready)/s/^ [A-Za-z0-9_]* / INVx2_ASAP7_75t_R /
}
