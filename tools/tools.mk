# Commands of the team's synthesis, layout, simulation and equivalence tools
# Every run is pinned to four threads, so that it repeats exactly.

TOOL_THREADS := 4

# Synthesis at the slow corner: tools/synth.tcl takes top=, out=, sdc=, macro_lib=, blackbox= and the RTL
SYNTHESIZE := gatesyn tools/synth.tcl threads=$(TOOL_THREADS)

# Layout: OpenROAD Tcl scripts, run to their end
ROUTER_RUN := laypnr -threads $(TOOL_THREADS) -no_splash -exit

# Hooks with the router's own options, which a flow stage sources where it finds them
CLOCK_TREE_HOOK := tools/clock_tree.tcl

# Four-state simulation
SIMULATE := poppy sim

# Equivalence of a placed database with the RTL: TOP FOLDER DATABASE STAGES RTL..
EQUIVALENCE := tools/equivalence.sh

# Activity of one scope in a netlist run of the top-level testbench: CACHE NETLISTS BENCH_LIST CONFIG SAIF SCOPE FROM_PS
activity_simulate = poppy sim --timescale 1ns/1ps --threads $(TOOL_THREADS) --build-threads $(TOOL_THREADS) --cache $(1) -nospecify -work work -f $(3) -work netlist $(2) --top $(4) --activity $(5) --activity-scope '$(6)' $(if $(7),--activity-from $(7))
