# -----------------------------------------------------------------------------
# placed_spare.sed : one spare left free to move
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. spare_cfg_n_oai22_0
# is PLACED instead of FIXED, the status that DEF gives a FIRM cell.
/^ *- spare_cfg_n_oai22_0 /s/+ FIXED/+ PLACED/
