# -----------------------------------------------------------------------------
# crossed_chains.sed : placed DEF with chains 3 and 12 ending on each other's port
# -----------------------------------------------------------------------------
# Applied with sed -f to the placed DEF. It swaps the scan_out buffers of
# chains 3 and 12, so that a west chain ends on an east pin and the reverse.
s/^    - scan_out\[3\] ( PIN scan_out\[3\] ) ( scan_out3_buffer Y )/    - scan_out[3] ( PIN scan_out[3] ) ( scan_out12_buffer Y )/
s/^    - scan_out\[12\] ( PIN scan_out\[12\] ) ( scan_out12_buffer Y )/    - scan_out[12] ( PIN scan_out[12] ) ( scan_out3_buffer Y )/
