# -----------------------------------------------------------------------------
# rce_floorplan.tcl : pipe strips and SRAM band of the outline
# -----------------------------------------------------------------------------

# The pipes split the core into four strips of equal width, west to east.
# Each holds its two SRAMs at its ends, so every boundary is snapped to the
# placement site and the SRAMs of neighbouring pipes stand back to back on it.

proc rce_micron {block dbu} {
  expr {double($dbu) / [$block getDefUnits]}
}

proc rce_pipe_span {block pipe} {
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set step  [$site getWidth]
  set width [expr {[$core xMax] - [$core xMin]}]
  set sites [expr {$width / $step}]
  set west  [expr {[$core xMin] + round($sites * $pipe / 4.0) * $step}]
  set east  [expr {[$core xMin] + round($sites * ($pipe + 1) / 4.0) * $step}]
  list $west $east
}

# The SRAMs are centred vertically, with their M4 pins on the M4 tracks.
proc rce_sram_band {block master} {
  set core   [$block getCoreArea]
  set tech   [[$block getDataBase] getTech]
  set grid   [$block findTrackGrid [$tech findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count step
  set pin    [lindex [[lindex [[$master findMTerm {rd_out[0]}] getMPins] 0] getGeometry] 0]
  set offset [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set centre [expr {([$core yMin] + [$core yMax] - [$master getHeight]) / 2}]
  set bottom [expr {$origin - $offset + round(double($centre - $origin + $offset) / $step) * $step}]
  list $bottom [expr {$bottom + [$master getHeight]}]
}
