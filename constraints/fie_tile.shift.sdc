# fie_tile scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan enable
# Sign-off holds scan_en high in this mode. The flow leaves it free and closes both modes with one SDC.
# The value is set on the loads of scan_en, not on the port, and the clock gates' test pins are left out.
# With SE held at 1, the timer takes the gate's condition for a gated-on clock as true and drops the arc
# without a condition, which is the only one that passes a rising edge in the kit's view of the gate. Every
# register behind a gate would then go unclocked. A free SE pin passes the clock as in functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Spare flops keep SE tied low until a fix uses them.
  set scan_flops {}
  foreach flop [get_cells -filter "ref_name =~ SDF*" *] {
    if {![string match spare_c* [get_full_name $flop]]} {
      lappend scan_flops $flop
    }
  }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester ports
set clk_outside [at_mean_arrival clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$clk_outside -max 3000 $tester_inputs
set_input_delay {*}$clk_outside -min 0 $tester_inputs
set_output_delay {*}$clk_outside -max 3000 [all_outputs]
set_output_delay {*}$clk_outside -min 0 [all_outputs]
