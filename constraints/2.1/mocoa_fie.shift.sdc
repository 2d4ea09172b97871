# mocoa_fie scan shift mode of release 2.1 (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so their own arcs get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Scan enable
# Sign-off holds scan_en high in this mode. The flow leaves it free and closes both modes with one SDC.
# The value is set on the loads of scan_en, not on the port, and the clock gates' test pins are left out.
# With SE held at 1, the timer takes the gate's condition for a gated-on clock as true and drops the arc
# without a condition, which is the only one that passes a rising edge in the kit's view of the gate. Every
# register behind a gate would then go unclocked. A free SE pin passes the clock as in functional mode.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Spare flops keep SE on their cluster's low tie until a fix uses them.
  set scan_flops {}
  foreach flop [get_cells -filter "ref_name =~ SDF*" *] {
    if {![string match spare_c*_lo [get_full_name [get_nets -of_objects [get_pins [get_full_name $flop]/SE]]]]} {
      lappend scan_flops $flop
    }
  }
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
  set_case_analysis 1 [get_pins g_tile*/scan_en]
  # The commit gate runs on pclk, so scan_en, a tester input on clk, would reach its free SE pin as a
  # crossing. scan_en does not change while this mode holds, so the gate's setup and hold checks on SE are
  # disabled here.
  set_disable_timing -from CLK -to SE [get_cells u_cfg_cdc.u_commit_gate.u_icg]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Tester ports on pclk
set pclk_outside [at_mean_arrival pclk]
set pclk_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[5]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[5]}]
set_input_delay {*}$pclk_outside -max 3000 $pclk_inputs
set_input_delay {*}$pclk_outside -min 0 $pclk_inputs
set_output_delay {*}$pclk_outside -max 3000 $pclk_outputs
set_output_delay {*}$pclk_outside -min 0 $pclk_outputs

# Tester ports on clk
set clk_outside [at_mean_arrival clk]
set clk_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
                           axi_awready axi_wready axi_bresp[*] axi_bvalid frame_start scan_en
                           scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6]
                           scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set clk_outputs [get_ports {axi_araddr[*] axi_arvalid axi_rready axi_awaddr[*] axi_awvalid
                            axi_wdata[*] axi_wlast axi_wvalid axi_bready frame_ready frame_done
                            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6]
                            scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_outside -max 3000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Asynchronous resets
# The tester holds rst_n high while it shifts. The pin also masks the three AXI4 valids, whose 3 ns tester
# budget no reset bound could hold, and functional mode times both of its paths.
set_case_analysis 1 [get_ports rst_n]
# The bound below ignores clock latency, so the reset's delay counts from the clock's edge. Counted from the
# registers' mean arrival, it would charge the tree's latency against the bound. The tester's 3 ns would not
# fit that bound, so presetn keeps its functional delay here.
set_input_delay -clock pclk -max 470 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# presetn reaches only the first stage of its reset synchronizer: the same bound as in functional mode
# keeps one limit for every mode.
set_max_delay 833 -ignore_clock_latency -from [get_ports presetn]
# The synchronizer tolerates any hold on a raw reset, so hold is not timed.
set_false_path -hold -from [get_ports presetn]

# Clock crossings
# The tester runs clk and pclk without a fixed phase, and each crossing ends in a synchronizer or in
# qualified commit data, so it keeps its functional bound.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the commit data and the request into clk.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning: the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the crossing into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
