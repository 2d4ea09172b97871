# Clock targets of speed grade 2.0 (specification, section Speed grade 2.0 at 1.2 GHz), in ps
set port_window 41.7
set top_skew_max 70.0
set top_mean_max 430.0

# Missed after three attempts each (README, section What is open). The tree builder leaves a few dozen
# registers, the broadcast's S2 branch registers and the tile chains' retiming flops, up to 35 ps after the
# bulk. The SRAMs' clock buffers, fed from nets of the tree within 40 um, spread over 81 ps about their aim.
set listed_misses {
  "top clk slow: skew of the registers off the ports"
  "top clk slow: SRAM clock pins lead the mean"
}
