# -----------------------------------------------------------------------------
# inverted_output.sed : placed netlist with one output buffer inverting
# -----------------------------------------------------------------------------
# Applied with sed -f to the netlist that the equivalence check compares. It
# turns the buffer in front of cfg_in_ready into an inverter.
/^ BUFx2_ASAP7_75t_[RL] output[0-9]* (/{
  N
  /\.Y(cfg_in_ready)/s/BUFx2_ASAP7_75t_\([RL]\)/INVx2_ASAP7_75t_\1/
}
