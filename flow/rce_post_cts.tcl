# -----------------------------------------------------------------------------
# rce_post_cts.tcl : SRAMs on the register tree, constraints, repair
# -----------------------------------------------------------------------------

# =============================================================================
# SRAM clock pins
# =============================================================================

# Leaf nets of the ungated tree, that is, nets from clk through the tree's
# buffers and an even count of inverters to register clock pins. Gated
# branches are left out, since the SRAMs take the free clock.
set block  [ord::get_db_block]
set leaves {}
set queue  [list [[$block findBTerm clk] getNet] 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)x} $master -> kind]} {
      lappend queue [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
    } elseif {[string match SDF* $master]} {
      incr registers
    }
  }
  set driver [$net getFirstOutput]
  if {$registers && !$inverted && $driver ne "NULL"} {
    lappend leaves [list $net {*}[[$driver getInst] getLocation]]
  }
}
if {![llength $leaves]} { error "clk has no buffered leaf net" }

# Each SRAM takes a copy of the leaf buffer whose driver is nearest its clock
# pin, fed from the same net, so that it is clocked at the registers' depth.
# The SRAM's 25 fF clock pin on the leaf itself would slow the edges at the
# leaf's registers.
set dbu [$block getDefUnits]
foreach name $::rce_sram_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  set leaf   [[lindex $best 1] getFirstOutput]
  set source [[[$leaf getInst] findITerm A] getNet]

  # The buffer and its net take different names, or the netlist cannot be
  # read back.
  set buffer [odb::dbInst_create $block [[$leaf getInst] getMaster] ${name}_clock_buffer]
  set net    [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # Beside the pin, outside the SRAM's halo; detailed placement legalizes it.
  set sram [[$block findInst $name] getBBox]
  set side [expr {[$box xMin] > ([$sram xMin] + [$sram xMax]) / 2 ? 1 : -1}]
  set x    [expr {$side > 0 ? [$sram xMax] + 3 * $dbu : [$sram xMin] - 3 * $dbu - [[$buffer getMaster] getWidth]}]
  $buffer setLocation $x [expr {min([$box yMin], [$sram yMax] - 2 * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/clk on its own copy of %s" $name [[$leaf getInst] getName]]
}

# =============================================================================
# Spare flip-flops
# =============================================================================

# Their clock pins are on the tree's leaves now, so they are held like the
# other spares from here on.
foreach inst [$block getInsts] {
  if {[string match "spare_*_dff_*" [$inst getName]]} { $inst setDoNotTouch 1 }
}

# =============================================================================
# Constraints on the built tree
# =============================================================================

# Port budgets count from the mean arrival of the tree, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(RCE_SDC)

# From here on repairs keep every slew under 200 ps on estimated wires, so
# that the extracted ones stay under the libraries' 320 ps. Hold buffers on
# long wires into the SRAMs came out at 445 ps without it.
set_max_transition 200 [current_design]

# =============================================================================
# Repair
# =============================================================================

estimate_parasitics -placement
repair_timing_helper
detailed_placement
