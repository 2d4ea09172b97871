# mocoa_fie functional mode of release 2.1 (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 833 [get_ports clk]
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
# Sign-off holds scan_en low in this mode. The flow leaves it free so that the shift paths get their hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# AXI4 read and write managers on clk
set clk_outside [at_mean_arrival clk]
set axi_inputs [get_ports {axi_arready axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid
                           axi_awready axi_wready axi_bresp[*] axi_bvalid}]
set axi_outputs [get_ports {axi_araddr[*] axi_arvalid axi_rready
                            axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wlast axi_wvalid axi_bready}]
set_input_delay {*}$clk_outside -max 470 $axi_inputs
set_input_delay {*}$clk_outside -min 0 $axi_inputs
set_output_delay {*}$clk_outside -max 470 $axi_outputs
set_output_delay {*}$clk_outside -min 0 $axi_outputs

# Frame sideband on clk
set_input_delay {*}$clk_outside -max 330 [get_ports frame_start]
set_input_delay {*}$clk_outside -min 0 [get_ports frame_start]
set_output_delay {*}$clk_outside -max 330 [get_ports {frame_ready frame_done}]
set_output_delay {*}$clk_outside -min 0 [get_ports {frame_ready frame_done}]

# Scan ports on clk
set clk_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                                scan_in[11] scan_in[12] scan_in[13]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                 scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
                                 scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$clk_outside -max 470 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 470 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs

# APB3 on pclk
set pclk_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan chain 5 on pclk
set_input_delay {*}$pclk_outside -max 470 [get_ports scan_in[5]]
set_input_delay {*}$pclk_outside -min 0 [get_ports scan_in[5]]
set_output_delay {*}$pclk_outside -max 470 [get_ports scan_out[5]]
set_output_delay {*}$pclk_outside -min 0 [get_ports scan_out[5]]

# Asynchronous resets
# The bounds below ignore clock latency, so the resets' delays count from the clock's edge. Counted from the
# registers' mean arrival, they would charge the tree's latency against the bound.
# rst_n also masks axi_arvalid, axi_awvalid and axi_wvalid, and that path meets the NoC's 470 ps at its far
# end, so the SoC's 470 ps of reset wire can't come on top. rst_n therefore counts from the clk edge at its
# pin, and its bound to the synchronizer loses those 470 ps instead, which leaves that path as it was.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock pclk -max 470 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]
# Each reset reaches only the first stage of its synchronizer: bound the arrival to one compute period so
# that a release is seen within a known cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports presetn]
# The same period for rst_n, less the 470 ps outside.
set_max_delay 363 -ignore_clock_latency -from [get_ports rst_n]
# rst_n to the three valids: they must be low at the NoC one compute period after the pin falls.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
# The synchronizer tolerates any hold on a raw reset, and the valids' release is held by clk_rst_n, so hold
# is not timed.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# clk and pclk are asynchronous. Each crossing ends in a two-flop synchronizer or in commit data that a
# synchronized request qualifies, so the path is bounded to one compute period.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound for the commit data and the request into clk.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning: the synchronizers absorb any arrival.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same for the crossing into clk.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
