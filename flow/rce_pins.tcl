# -----------------------------------------------------------------------------
# rce_pins.tcl : pin placement from the pin order
# -----------------------------------------------------------------------------

source $::env(RCE_FLOW_DIR)/rce_floorplan.tcl
source $::env(RCE_PIN_ORDER)

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set sram   [[ord::get_db] findMaster fakeram_256x64]
lassign [rce_sram_band $block $sram] band_bottom band_top

# Pins beside the SRAM band keep the width of a row halo away from it.
set clearance [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDefUnits])}]

foreach segment $::rce_pin_order {
  lassign $segment edge layer_name span groups
  set layer [$tech findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]

  # Span along the edge, and the tracks that cross it
  if {$edge in {north south}} {
    lassign [$grid getGridPatternX 0] origin count step
    set first [$core xMin]
    set last  [$core xMax]
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    switch $span {
      edge  { set first [$core yMax]; set last [$core yMin] }
      above { set first [$core yMax]; set last [expr {$band_top + $clearance}] }
      below { set first [expr {$band_bottom - $clearance}]; set last [$core yMin] }
    }
  }

  set total 0
  foreach group $groups { incr total [lindex $group 0] }
  set share [expr {double($last - $first) / $total}]

  set taken 0
  foreach group $groups {
    lassign $group weight pins
    set slot_start [expr {$first + $taken * $share}]
    set slot       [expr {$weight * $share}]
    incr taken $weight

    # Pins spread evenly over their slot at a whole number of tracks
    set count  [llength $pins]
    set tracks [expr {max(1, int(abs($slot) / $count / $step))}]
    set pitch  [expr {($slot < 0 ? -1 : 1) * $tracks * $step}]
    set centre [expr {$slot_start + $slot / 2.0}]
    set start  [expr {$centre - $pitch * ($count - 1) / 2.0}]
    set start  [expr {$origin + round(($start - $origin) / $step) * $step}]

    foreach pin $pins {
      switch $edge {
        north { set x $start; set y [$die yMax] }
        south { set x $start; set y [$die yMin] }
        west  { set x [$die xMin]; set y $start }
        east  { set x [$die xMax]; set y $start }
      }
      place_pin -pin_name $pin -layer $layer_name \
        -location [list [rce_micron $block $x] [rce_micron $block $y]] \
        -force_to_die_boundary
      set start [expr {$start + $pitch}]
    }
  }
}

# Every port must have a place in the order.
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] is missing from the pin order"
  }
}
