# -----------------------------------------------------------------------------
# load_unordered.sed : response_found set for every ordered lookup
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_select.sv. The
# no-route answers of ordered requests then leave the flag.
s/^    response_found <= route_found;$/    response_found <= route_found | select_ordered;/
