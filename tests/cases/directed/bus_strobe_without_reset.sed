# -----------------------------------------------------------------------------
# bus_strobe_without_reset.sed : intake register strobe loaded during reset
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce_intake.sv. The strobe then loads
# the decoder's strobe on a reset edge as on any other, so a write caught by
# a one-edge reset still lands in every copy after it.
s/^      bus_register <= 1'b0;$/      bus_register <= table_register;/
