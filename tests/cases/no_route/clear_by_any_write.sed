# -----------------------------------------------------------------------------
# clear_by_any_write.sed : no_route cleared by bit 2 of any register write
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. A
# write of another register with data bit 2 set then clears the flag.
s/^  assign no_route_clear    = register_write & (address\[7:0\] == REG_STATUS) & packet_low\[2\];$/  assign no_route_clear    = register_write \& packet_low[2];/
