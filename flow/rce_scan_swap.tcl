# -----------------------------------------------------------------------------
# rce_scan_swap.tcl : plain flops swapped for scan flops
# -----------------------------------------------------------------------------

# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same size and Vt, with
# SE on scan_en. Both keep QN, so the stored value keeps its polarity. SI stays
# open until the chains are stitched after the first placement.

set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $master -> edge size flavour]} continue

  set name [$inst getName]
  set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$flavour] ${name}.scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

# A flop left without a scan twin would break its chain.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "flop [$inst getName] ($master) has no scan twin"
  }
}
puts "Scan swap: $swapped flops"
