# -----------------------------------------------------------------------------
# write_def.tcl : a layout database written out as DEF
# -----------------------------------------------------------------------------

# Other tools cannot read the router's database, so layouts pass as DEF.
read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
