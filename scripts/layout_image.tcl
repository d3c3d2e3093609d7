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

save_image -resolution 0.2 $::env(IMAGE)
