# -----------------------------------------------------------------------------
# root_clock.sed : spare flip-flop on the clock port's net
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. The clock pin of
# spare_p2_b_dff_1 leaves its leaf net for net clk, ahead of the tree.
s/ ( spare_p2_b_dff_1 CLK )//
/^ *- clk ( PIN clk )/s/^\( *- clk ( PIN clk )\)/\1 ( spare_p2_b_dff_1 CLK )/
