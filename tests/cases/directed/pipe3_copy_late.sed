# -----------------------------------------------------------------------------
# pipe3_copy_late.sed : pipe 3 takes the register strobe one edge late
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce.sv. Pipe 3's intake takes its
# strobe from pipe 0's bus register, so its copy is written an edge after
# the other three, while the address and data still stand on the bus.
/^  ) u_pipe3 (/,/^  );/s/(table_register)/(u_pipe0.u_intake.bus_register)/
