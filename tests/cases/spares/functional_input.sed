# -----------------------------------------------------------------------------
# functional_input.sed : spare input taken off its tie onto logic
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. Input B of
# spare_p1_a_nand2_1 leaves its tie net for net _00002_, which a register
# of the configuration drives.
s/ ( spare_p1_a_nand2_1 B )//
/^ *- _00002_ (/s/^\( *- _00002_\) (/\1 ( spare_p1_a_nand2_1 B ) (/
