# -----------------------------------------------------------------------------
# changed_context.sed : select stage with one line changed under a hunk
# -----------------------------------------------------------------------------
# Applied with sed -f to a copy of rtl/rce_select.sv. It adds a comment to the
# declaration of beaten, the second context line of a hunk of the RTL patch.
s/^  logic \[SLOTS-1:0\]\[SLOTS-1:0\] beaten;$/&  \/\/ by slot/
