# -----------------------------------------------------------------------------
# rce_macros.tcl : route-table SRAM placement and halos
# -----------------------------------------------------------------------------

source $::env(RCE_FLOW_DIR)/rce_floorplan.tcl

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set master [[ord::get_db] findMaster fakeram_256x64]
set width  [$master getWidth]
lassign [rce_sram_band $block $master] band_bottom band_top

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]

# The SRAM pins are all on the left edge. Bank 0 sits at the pipe's west end
# mirrored (MY) and bank 1 at its east end unturned, so both face the pipe's
# logic and the backs of neighbouring pipes' SRAMs meet on the pipe boundary.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {![regexp {^u_pipe([0-3])\.u_route_table\.u_bank([01])\.} $name -> pipe bank]} {
    error "SRAM $name is not a bank of a pipe's route table"
  }
  lassign [rce_pipe_span $block $pipe] west east
  if {$bank == 0} {
    set x $west
    set orientation MY
  } else {
    set step [[[lindex [$block getRows] 0] getSite] getWidth]
    set x [expr {$west + (($east - $width - $west) / $step) * $step}]
    set orientation R0

    # The SRAM's M4 obstruction covers it whole, so its back stands at least
    # the M4 spacing from the next pipe's SRAM.
    set m4  [[[ord::get_db] getTech] findLayer M4]
    set gap [expr {$east - $x - $width}]
    if {$gap > 0 && $gap < [$m4 getSpacing]} {
      set x [expr {$x - $step}]
    }
  }
  place_macro -macro_name $name -orientation $orientation \
    -location [list [rce_micron $block $x] [rce_micron $block $band_bottom]]
  $inst setPlacementStatus FIRM

  # Halo on the instance, as left, bottom, right and top
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  incr placed
}

if {$placed != 8} {
  error "found $placed route-table SRAMs, expected 8"
}
