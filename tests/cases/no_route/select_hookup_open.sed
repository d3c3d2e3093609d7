# -----------------------------------------------------------------------------
# select_hookup_open.sed : route_found of the select stage left unconnected
# -----------------------------------------------------------------------------
# Applied with sed -f to the metal revision's copy of rtl/rce_pipe.sv. The
# pipe's response_found output is then undriven.
s/^    \.response_found   (response_found),$/    .response_found   (),/
