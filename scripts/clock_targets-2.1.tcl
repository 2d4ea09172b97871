# Clock targets of release 2.1 (specification, section Release 2.1: power recovery of speed grade 2.0): those of
# speed grade 2.0. Of its two listed misses, the skew of the registers off the ports is met in 2.1; the lead of
# the SRAM clock pins stays listed, and may stand only at the figures of the routed top of 2.0 or better.
source scripts/clock_targets-2.0.tcl
set listed_misses {
  "top clk slow: SRAM clock pins lead the mean"
}
set listed_skew_max 75.1
set listed_lead_range {-0.4 80.8}
