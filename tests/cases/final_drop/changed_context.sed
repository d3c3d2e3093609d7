# -----------------------------------------------------------------------------
# changed_context.sed : select stage with one line changed under a hunk
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce_select.sv. It adds a comment to the
# select_port input, the second context line of a hunk of the RTL patch.
s/^  input  logic \[1:0\]                       select_port,$/&  \/\/ engine port/
