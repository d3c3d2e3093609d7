# -----------------------------------------------------------------------------
# route_demand.tcl : free and wanted tracks of a placed design
# -----------------------------------------------------------------------------

# Writes congestion grids into DEMAND_DIR from the clock-tree database:
# free.txt, where no signal net is routed, so that usage is the straps,
# rails, SRAM blockages and reserve alone; all.txt, every net routed with
# no limit of capacity; local.txt, the same with the fan-out trees of the
# registers in BROADCAST_REGISTERS left out; and all_routed.txt and
# local_routed.txt, both sets routed within capacity.

read_db $::env(LAYOUT_DB)
set_thread_count $::env(NUM_CORES)
source flow/rce_route_layers.tcl

set block [ord::get_db_block]
set dir   $::env(DEMAND_DIR)

proc write_grid {path} {
  set ::env(CONGESTION_GRID) $path
  source scripts/congestion_grid.tcl
}

# Free tracks
set signal_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    lappend signal_nets $net
  }
}
foreach net $signal_nets {
  $net setSpecial
}
global_route
write_grid $dir/free.txt
foreach net $signal_nets {
  $net clearSpecial
}

# Wanted tracks, every net
pin_access
global_route -infinite_cap
write_grid $dir/all.txt
global_route -congestion_iterations 30
write_grid $dir/all_routed.txt

# Wanted tracks without the broadcast trees. A tree is followed from each
# register through buffers and inverters, so that the nets of the register
# and of its repeaters are all left out.
set front {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp $::env(BROADCAST_REGISTERS) [$inst getName]]} {
    lappend front $inst
  }
}
set registers [llength $front]
set left_out [dict create]
while {[llength $front]} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [dict exists $left_out [$net getName]]} continue
      dict set left_out [$net getName] $net
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
          lappend next [$load getInst]
        }
      }
    }
  }
  set front $next
}
if {$registers == 0} {
  error "no register matches $::env(BROADCAST_REGISTERS)"
}
dict for {name net} $left_out {
  $net setSpecial
}
puts "broadcast trees: $registers registers, [dict size $left_out] nets left out"
global_route -infinite_cap
write_grid $dir/local.txt
global_route -congestion_iterations 30
write_grid $dir/local_routed.txt
