# -----------------------------------------------------------------------------
# write_abstract.tcl : LEF abstract of the routed block
# -----------------------------------------------------------------------------

set_thread_count 2

read_db $::env(LAYOUT_DB)

# Every layer in use is blocked over the whole die, so the top routes over
# the block only on the layers that it leaves free.
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
