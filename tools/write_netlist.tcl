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

# eqcheck refuses open inputs. Until the chains are stitched, the copy ties
# each open SI to scan_en, which the check holds at 0, so SI is never chosen.
set enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
    $scan_input connect $enable
  }
}

write_verilog -remove_cells {TAPCELL*} $::env(NETLIST)
