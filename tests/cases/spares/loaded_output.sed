# -----------------------------------------------------------------------------
# loaded_output.sed : spare output joined to a functional net
# -----------------------------------------------------------------------------
# Applied with sed -f to the final drop's routed DEF. Output Y of
# spare_p2_b_inv_2 joins net _00001_ and so reaches its loads.
/^ *- _00001_ (/s/^\( *- _00001_\) (/\1 ( spare_p2_b_inv_2 Y ) (/
