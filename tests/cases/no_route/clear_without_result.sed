# -----------------------------------------------------------------------------
# clear_without_result.sed : no_route cleared by a STATUS write with an error
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. The
# clear then follows every REG_WRITE of STATUS that reaches the commit step,
# also one whose result is an error and which must write nothing.
s/^  assign no_route_clear    = register_write & (address\[7:0\] == REG_STATUS) & packet_low\[2\];$/  assign no_route_clear    = step_commit \& (opcode == OP_REG_WRITE) \& (address[7:0] == REG_STATUS) \& packet_low[2];/
