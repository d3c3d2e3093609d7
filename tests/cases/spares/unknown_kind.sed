# -----------------------------------------------------------------------------
# unknown_kind.sed : one spare renamed to a kind outside the plan
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. spare_n151_nand2_0
# becomes spare_n151_nand4_0 in COMPONENTS and NETS.
s/spare_n151_nand2_0 /spare_n151_nand4_0 /g
