# -----------------------------------------------------------------------------
# load_usable.sed : response_found loaded from the usable slots
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_select.sv. A
# lookup with a usable slot that is not eligible, such as a non-minimal exit
# at cur_vc 2, then counts as routed.
s/^    response_found <= route_found;$/    response_found <= |select_usable;/
