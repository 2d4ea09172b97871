# Steps of the ECO stage that use the router's own commands
# eco/*.tcl call these procs by name, so another router needs this file alone changed.

# The routed design takes on the target netlist: cells that still serve stay, and new cells get a place
# near their logic that is not yet legal. Returns the number of nets whose pins changed.
proc eco_take_netlist {target} {
  update_netlist $target
}

# Opens the incremental session before the edits, so that the router keeps the released wires
proc eco_open_edits {} {
  follow_edits
}

# Places the changed cells, routes the changed nets to the end and extracts; returns the router's figures
proc eco_finish_edits {route_options rules} {
  follow_edits -detailed -route_args $route_options -extract_args [list -ext_model_file $rules -exact]
}

# Setup and hold repair on extracted wires, routing and extracting each round again. A slew margin, in percent
# of each limit, has the repair mend slews that lie just under the limits by its own timer.
proc eco_repair_routed {route_options rules setup_margin hold_margin {slew_margin 0}} {
  set design_args {}
  if {$slew_margin > 0} {
    set design_args [list -design_args [list -slew_margin $slew_margin]]
  }
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_options \
    -extract_args [list -ext_model_file $rules] {*}$design_args
}
