# -----------------------------------------------------------------------------
# clear_by_bit1.sed : no_route cleared by data bit 1
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_config.sv. A
# write of parity_error's bit then clears no_route, and a write of bit 2
# leaves it.
/^  assign no_route_clear /s/packet_low\[2\];$/packet_low[1];/
