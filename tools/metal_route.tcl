# -----------------------------------------------------------------------------
# metal_route.tcl : laypnr's net layers and route checks for metal changes
# -----------------------------------------------------------------------------

proc keep_to_layers {nets layers} {
  set_net_routing -layers $layers [get_nets [lmap net $nets {$net getName}]]
}

# The changed nets go first and keep to their guides' layers, which
# holds only without timing. The layer range bounds every wire that the
# route draws; all nets with wire outside it are held.
proc route_changed {nets layers report} {
  lassign [split $layers -] bottom top
  detailed_route -first_nets [lmap net $nets {$net getName}] -no_timing -bottom_routing_layer $bottom \
    -top_routing_layer $top -output_drc $report -verbose 1
}

# Violations of the design rules and faults of the wiring, both counted
proc check_route {report} {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  incr count [check_wiring -verbose]
  return $count
}
