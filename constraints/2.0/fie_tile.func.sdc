# fie_tile functional mode of speed grade 2.0 (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Sign-off holds scan_en low in this mode. The flow leaves it free, so that its tree and the enables behind it are
# timed as the tester switches it.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Broadcast and configuration from the top's branch registers
# Of the 833 ps from the top's S2 registers to in_reg, the top takes 542 ps to these pins and the tile 150 ps,
# and 141 ps stay for uncertainty, setup, OCV and skew between the levels. tile_x and tile_y are tied at the
# top and get the same budget.
set clk_outside [at_mean_arrival clk]
set south_inputs [get_ports {rst_n tile_x[*] tile_y[*] cfg_phase[*] cfg_threshold[*] bc_valid bc_first
                             bc_last bc_row[*] bc_pair[*] bc_present[*] bc_a0[*] bc_a1[*] bc_b0[*] bc_b1[*]}]
set_input_delay {*}$clk_outside -max 542 $south_inputs
set_input_delay {*}$clk_outside -min 0 $south_inputs

# Pixel output to the top's collector
# out_reg to the pin takes 160 ps, the top 532 ps to its collector, with the same 141 ps of margin.
set north_outputs [get_ports {px_valid px_data[*]}]
set_output_delay {*}$clk_outside -max [expr {$period - 160}] $north_outputs
set_output_delay {*}$clk_outside -min 0 $north_outputs

# Scan ports
# Timed like the broadcast so that scan_en gets a buffer tree in the flow. Chains run from tile to tile at
# the top, which gives the same split as the broadcast.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_outside -max 542 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
# Each chain ends in a lockup latch that releases its bit at the falling edge, so scan_out is due at 75% of
# the period and the top and the next tile's first flop share the last quarter.
set_output_delay {*}$clk_outside -max [expr {0.25 * $period}] [get_ports scan_out[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports scan_out[*]]
