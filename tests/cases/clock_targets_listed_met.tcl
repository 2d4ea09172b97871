# Fault case of the clock check: the targets of 2.0 with a target listed as missed that the layout meets
source scripts/clock_targets-2.0.tcl
lappend listed_misses "top clk slow: mean latency"
