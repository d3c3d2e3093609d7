# -----------------------------------------------------------------------------
# write_netlist.tcl : placed netlist for the equivalence check
# -----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

# The scan outputs are taken off this copy, as off the reference, since the
# chains are stitched only in the layout.
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}

# Every SI is on its chain, so an open one is a broken chain.
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    error "[$inst getName]/SI is open"
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
