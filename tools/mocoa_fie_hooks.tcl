# Steps of the top's layout stages that use the router's own commands and options
# The stages under flow/mocoa_fie call these procs by name, so another router needs this file alone changed.

# Clock trees with the builder's bounds on skew and slew
proc mocoa_fie_clock_trees {root_buffer buffers max_skew max_slew cluster_diameter} {
  clock_tree_synthesis -root_buf $root_buffer -buf_list $buffers -max_skew $max_skew -max_slew $max_slew \
    -sink_clustering_max_diameter $cluster_diameter
}

# Setup repair that keeps the clock tree and the placed registers: no cell moves, and no last steps, which
# skew the clocks of late registers. With few_cells, a path that stays failing has only its own cells
# resized, rather than every cell of the level sized together.
proc mocoa_fie_repair_setup {{few_cells 0}} {
  if {$few_cells} {
    repair_timing -setup -skip_cell_moves -skip_last_gasp -few_cells
  } else {
    repair_timing -setup -skip_cell_moves -skip_last_gasp
  }
}

# Hold repair to a margin, with no cell moves
proc mocoa_fie_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -skip_cell_moves
}

# Hold repair at the ends that miss, to no margin
proc mocoa_fie_repair_missed_hold {} {
  repair_timing -hold -hold_margin 0 -hold_missed_only -skip_cell_moves
}

# Setup and hold repair on extracted wires, routing and extracting each round again
proc mocoa_fie_repair_routed {route_options rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -route_args $route_options \
    -extract_args [list -ext_model_file $rules]
}

# Slew and load repair without the router's cures against switching neighbours, which no limit asks for
# and which, on the top's global routes, rebuffered clock nets and cost 7,000 endpoints of setup
proc mocoa_fie_repair_limits {slew_margin} {
  set_signoff_parts -noise_cures 0
  repair_design -slew_margin $slew_margin
}
