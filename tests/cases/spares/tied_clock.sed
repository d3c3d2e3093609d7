# -----------------------------------------------------------------------------
# tied_clock.sed : spare flip-flop clocked from a tie net
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. The clock pin of
# spare_p2_a_dff_0 leaves any net that it is on for the tie net
# spare_p2_a_low_0.
s/ ( spare_p2_a_dff_0 CLK )//
/^ *- spare_p2_a_low_0 (/s/^\( *- spare_p2_a_low_0\) (/\1 ( spare_p2_a_dff_0 CLK ) (/
