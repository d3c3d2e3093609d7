# -----------------------------------------------------------------------------
# layout_image.tcl : picture of a placed or routed layout
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(PLACED_DEF)

# The supply grid would hide the cells and the signal wires, and the signal
# wires hide the cells where only the cells are wanted.
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {[info exists ::env(CELLS_ONLY)]} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -resolution 0.27 {*}$options $::env(IMAGE)
