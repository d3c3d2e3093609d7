# -----------------------------------------------------------------------------
# rce_pre_cts.tcl : SRAM clock pins taken off before the tree
# -----------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocks them apart
# from the registers that feed and take their data. Their clock pins are
# taken off clk here and hung on the register tree once it is built.
set block [ord::get_db_block]
set clock [[$block findBTerm clk] getNet]
set ::rce_sram_clock_pins {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $clock} {
    error "[$inst getName]/clk is not on the clk port's net"
  }
  $pin disconnect
  lappend ::rce_sram_clock_pins [$inst getName]
}
puts "Clock pins of [llength $::rce_sram_clock_pins] SRAMs taken off clk"
