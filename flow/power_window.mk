# Logic power at TT over whole steady regions of the workload, for a routed tile and top
# make -f flow/power_window.mk power-window-2.0 (or -1.2.1, -2.1), power-window-fault, power-estimate-2.0

SHELL := bash
.DELETE_ON_ERROR:
.SECONDEXPANSION:

ifndef TOOL_THREADS
include tools/tools.mk
endif

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Layout pair and its release
POWER_WINDOW_NAME ?= 2.0
POWER_WINDOW_TREE ?= build/2.0/tree
POWER_WINDOW_PERIOD ?= 0.833
POWER_WINDOW_TILE ?= build/2.0/fie_tile
POWER_WINDOW_TOP ?= build/2.0/mocoa_fie
POWER_WINDOW_TILE_DEF ?= $(POWER_WINDOW_TILE)/10_fill.def
POWER_WINDOW_TILE_NETLIST ?= $(POWER_WINDOW_TILE)/views/fie_tile.v
POWER_WINDOW_TILE_SPEF ?= $(POWER_WINDOW_TILE)/views/fie_tile.spef
POWER_WINDOW_TILE_VIEWS ?= $(POWER_WINDOW_TILE)/views
POWER_WINDOW_TOP_DEF ?= $(POWER_WINDOW_TOP)/final.def
POWER_WINDOW_TOP_NETLIST ?= $(POWER_WINDOW_TOP)/final.v
POWER_WINDOW_TOP_SPEF ?= $(POWER_WINDOW_TOP)/final.spef

# Window: regions counted from 0 at the frame's first bc_first at tile 0
POWER_WINDOW_FIRST ?= 2
POWER_WINDOW_REGIONS ?= 16
POWER_WINDOW_SHIFT ?= 0
POWER_WINDOW_FAULT_SHIFT := 3

POWER_WINDOW_TILE_CPUS ?= 0-3
POWER_WINDOW_TOP_CPUS ?= 4-7

POWER_WINDOW_OUT := build/power_window/$(POWER_WINDOW_NAME)
POWER_WINDOW_CELLS := build/power_window/cells
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
POWER_WINDOW_MODELS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(KIT_MODELS)/empty.v \
  $(POWER_WINDOW_CELLS)/asap7sc7p5t_L.v $(POWER_WINDOW_CELLS)/asap7sc7p5t_SL.v
SRAM_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
POWER_WINDOW_BENCH_ARGS = +test=workload +cases=$(POWER_WINDOW_TREE)/tests/cases/ +period_ns=$(POWER_WINDOW_PERIOD)

power_window_tile_scope := mocoa_fie_tb.dut.g_tile[0].u_tile
power_window_top_scope := mocoa_fie_tb.dut

# Cell models
# The kit models its RVT cells only, so the LVT and SLVT cells take renamed copies.
$(POWER_WINDOW_CELLS)/asap7sc7p5t_L.v $(POWER_WINDOW_CELLS)/asap7sc7p5t_SL.v &: scripts/scan_flush_cells.sh
	scripts/scan_flush_cells.sh $(KIT_MODELS) $(POWER_WINDOW_CELLS)

# Bench file list of the release tree
$(POWER_WINDOW_OUT)/bench.f: $(POWER_WINDOW_TREE)/tb/mocoa_fie_tb.f
	@mkdir -p $(@D)
	sed 's|^|$(POWER_WINDOW_TREE)/|' $< > $@

# Netlist runs
# $(call activity_run,PART,NETLIST,FOLDER,FROM_PS,STOP_NS)
define activity_run
	@mkdir -p $(3)
	@echo "power window: $(1) run into $(3)"
	@start=$$SECONDS; taskset -c $(POWER_WINDOW_$(shell echo $(1) | tr a-z A-Z)_CPUS) \
	  $(call activity_simulate,$(POWER_WINDOW_OUT)/cache_$(1),$(POWER_WINDOW_MODELS) $(2),$(POWER_WINDOW_OUT)/bench.f \
	    scripts/power_window.sv scripts/power_window_$(1).sv,power_window_$(1),$(3)/activity.saif,$(power_window_$(1)_scope),$(4)) \
	  $(POWER_WINDOW_BENCH_ARGS) $(if $(5),+window_stop_ns=$(5)) > $(3)/run.log 2>&1 \
	  || { tail -n 20 $(3)/run.log; exit 1; }; \
	echo "$$((SECONDS - start)) s" > $(3)/run.time
	@grep -q "^BENCH PASS" $(3)/run.log || test -n "$(5)" || { echo "power window: $(3) ended without BENCH PASS"; exit 1; }
endef

# Power of one level from a run's activity
# $(call level_power,PART,FOLDER,SCOPE,LAYOUT VARIABLES)
define level_power
	python3 scripts/power_window.py activity $(2)/activity.saif --scope '$(subst .,/,$(3))' \
	  --period $(POWER_WINDOW_PERIOD) $(if $(filter %/window,$(2)),--window $(2)/window.json --log $(2)/run.log) \
	  --out $(2)/activity.txt
	@start=$$SECONDS; PLATFORM_DIR=$(PLATFORM_DIR) POWER_PERIOD=$(POWER_WINDOW_PERIOD) POWER_OUT=$(2) \
	  POWER_ACTIVITY=$(2)/activity.txt $(4) taskset -c $(POWER_WINDOW_$(shell echo $(1) | tr a-z A-Z)_CPUS) \
	  $(ROUTER_RUN) scripts/power_window.tcl > $(2)/power.log 2>&1 || { tail -n 20 $(2)/power.log; exit 1; }; \
	echo "$$((SECONDS - start)) s" > $(2)/power.time
	python3 scripts/power_window.py part $(2) --level $(1) --out $(2)/part.json
endef

power_window_tile_layout = POWER_DEF=$(POWER_WINDOW_TILE_DEF) POWER_SPEF=$(POWER_WINDOW_TILE_SPEF) POWER_STAGE=route \
  POWER_MACRO_LIBS= POWER_MACRO_LEFS=
power_window_top_layout = POWER_DEF=$(POWER_WINDOW_TOP_DEF) POWER_SPEF=$(POWER_WINDOW_TOP_SPEF) POWER_STAGE=route \
  POWER_MACRO_LIBS="$(POWER_WINDOW_TILE_VIEWS)/fie_tile_typical.lib $(SRAM_LIBS)" \
  POWER_MACRO_LEFS="$(POWER_WINDOW_TILE_VIEWS)/fie_tile.lef $(SRAM_LEFS)"

POWER_WINDOW_SOURCES := scripts/power_window.sv scripts/power_window_tile.sv scripts/power_window_top.sv \
  scripts/power_window.py scripts/power_window.tcl tools/tools.mk $(POWER_WINDOW_MODELS) $(POWER_WINDOW_OUT)/bench.f

# Whole run, from which the regions are found
$(POWER_WINDOW_OUT)/tile/whole/part.json: $(POWER_WINDOW_TILE_NETLIST) $(POWER_WINDOW_TILE_DEF) $(POWER_WINDOW_SOURCES)
	$(call activity_run,tile,$(POWER_WINDOW_TILE_NETLIST),$(@D))
	$(call level_power,tile,$(@D),$(power_window_tile_scope),$(power_window_tile_layout))

$(POWER_WINDOW_OUT)/top/whole/part.json: $(POWER_WINDOW_TOP_NETLIST) $(POWER_WINDOW_TOP_DEF) $(POWER_WINDOW_SOURCES)
	$(call activity_run,top,$(POWER_WINDOW_TOP_NETLIST),$(@D))
	$(call level_power,top,$(@D),$(power_window_top_scope),$(power_window_top_layout))

# Steady window
# The window is checked on the whole run before its own run, and again on the activity of its own run.
window_bounds = python3 scripts/power_window.py window $(1)/whole/run.log --period $(POWER_WINDOW_PERIOD) \
  --first $(POWER_WINDOW_FIRST) --regions $(POWER_WINDOW_REGIONS) --shift $(POWER_WINDOW_SHIFT) \
  --out $(1)/window/window.json
window_from = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["from_ps"])' $(1)/window/window.json)
window_stop = $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["to_ps"] / 1000)' $(1)/window/window.json)

$(POWER_WINDOW_OUT)/%/window/part.json: $(POWER_WINDOW_OUT)/%/whole/part.json
	@mkdir -p $(@D)
	$(call window_bounds,$(POWER_WINDOW_OUT)/$*)
	$(call activity_run,$*,$(POWER_WINDOW_$(shell echo $* | tr a-z A-Z)_NETLIST),$(@D),$(call window_from,$(POWER_WINDOW_OUT)/$*),$(call window_stop,$(POWER_WINDOW_OUT)/$*))
	$(call level_power,$*,$(@D),$(power_window_$*_scope),$(power_window_$*_layout))

$(POWER_WINDOW_OUT)/summary.txt: $(foreach part,tile top,$(foreach run,window whole,$(POWER_WINDOW_OUT)/$(part)/$(run)/part.json))
	python3 scripts/power_window.py summary --labels "steady window" "whole run" \
	  --tile $(POWER_WINDOW_OUT)/tile/window/part.json $(POWER_WINDOW_OUT)/tile/whole/part.json \
	  --top $(POWER_WINDOW_OUT)/top/window/part.json $(POWER_WINDOW_OUT)/top/whole/part.json \
	  --window $(POWER_WINDOW_OUT)/tile/window/window.json --out $@

power-window: $(POWER_WINDOW_OUT)/summary.txt

# Fault case: a window shifted by a few cycles off the region starts must fail.
power-window-fault: $(POWER_WINDOW_OUT)/tile/whole/part.json
	@mkdir -p $(POWER_WINDOW_OUT)/fault/whole $(POWER_WINDOW_OUT)/fault/window
	@cp $(POWER_WINDOW_OUT)/tile/whole/run.log $(POWER_WINDOW_OUT)/fault/whole/run.log
	@if $(MAKE) -f flow/power_window.mk --no-print-directory POWER_WINDOW_SHIFT=$(POWER_WINDOW_FAULT_SHIFT) \
	    power-window-bounds-fault > $(POWER_WINDOW_OUT)/fault/window.log 2>&1; then \
	  cat $(POWER_WINDOW_OUT)/fault/window.log; echo "power window: a window shifted by $(POWER_WINDOW_FAULT_SHIFT) cycles passed"; exit 1; \
	fi
	@grep "FAIL" $(POWER_WINDOW_OUT)/fault/window.log
	@echo "power window: the window shifted by $(POWER_WINDOW_FAULT_SHIFT) cycles failed as it must"

power-window-bounds-fault:
	$(call window_bounds,$(POWER_WINDOW_OUT)/fault)

# Estimates at placement and after the clock tree
# Each stage's own netlist runs the whole workload, and the wires are estimated from placement. The ratios
# to sign-off's figures of the routed 2.0 layouts, group by group, calibrate them.
POWER_ESTIMATE_OUT := build/power_window/estimate-$(POWER_WINDOW_NAME)
POWER_ESTIMATE_STAGES := tile-place tile-cts top-place top-cts
estimate_db_tile-place := $(POWER_WINDOW_TILE)/6_place.odb
estimate_db_tile-cts := $(POWER_WINDOW_TILE)/7_cts.odb
estimate_db_top-place := $(POWER_WINDOW_TOP)/placed.odb
estimate_db_top-cts := $(POWER_WINDOW_TOP)/cts.odb
POWER_ESTIMATE_SIGNOFF_TILE ?= build/signoff/fie_tile-2.0
POWER_ESTIMATE_SIGNOFF_TOP ?= build/signoff/mocoa_fie-2.0

estimate_part = $(firstword $(subst -, ,$(1)))
estimate_stage = $(lastword $(subst -, ,$(1)))

$(POWER_ESTIMATE_OUT)/%/netlist.v: $$(estimate_db_%) scripts/power_window_netlist.tcl
	@mkdir -p $(@D)
	POWER_DB=$< POWER_NETLIST=$@ taskset -c $(POWER_WINDOW_$(shell echo $(call estimate_part,$*) | tr a-z A-Z)_CPUS) \
	  $(ROUTER_RUN) scripts/power_window_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -n 20 $(@D)/netlist.log; exit 1; }

$(POWER_ESTIMATE_OUT)/%/part.json: $(POWER_ESTIMATE_OUT)/%/netlist.v $(POWER_WINDOW_SOURCES)
	$(call activity_run,$(call estimate_part,$*),$<,$(@D))
	$(call level_power,$(call estimate_part,$*),$(@D),$(power_window_$(call estimate_part,$*)_scope),POWER_DB=$(estimate_db_$*) \
	  POWER_STAGE=$(call estimate_stage,$*) \
	  $(if $(filter top,$(call estimate_part,$*)),POWER_MACRO_LIBS="$(POWER_WINDOW_TILE_VIEWS)/fie_tile_typical.lib $(SRAM_LIBS)",POWER_MACRO_LIBS=))

$(POWER_ESTIMATE_OUT)/calibration.txt: $(foreach stage,$(POWER_ESTIMATE_STAGES),$(POWER_ESTIMATE_OUT)/$(stage)/part.json)
	python3 scripts/power_window.py calibrate --signoff $(POWER_ESTIMATE_SIGNOFF_TILE) $(POWER_ESTIMATE_SIGNOFF_TOP) \
	  --estimates $(POWER_ESTIMATE_OUT) --out $@

.PRECIOUS: $(POWER_ESTIMATE_OUT)/%/netlist.v

power-estimate: $(POWER_ESTIMATE_OUT)/calibration.txt

power-estimate-2.0: power-estimate

# Layout pairs
power-window-2.0:
	$(MAKE) -f flow/power_window.mk power-window power-window-fault

power-window-1.2.1:
	$(MAKE) -f flow/power_window.mk POWER_WINDOW_NAME=1.2.1 POWER_WINDOW_TREE=build/r121/tree POWER_WINDOW_PERIOD=0.943 \
	  POWER_WINDOW_TILE=build/r12/fie_tile POWER_WINDOW_TILE_DEF=build/r12/fie_tile/final.def \
	  POWER_WINDOW_TOP=build/r121/mocoa_fie power-window power-window-fault

power-window-2.1:
	$(MAKE) -f flow/power_window.mk POWER_WINDOW_NAME=2.1 POWER_WINDOW_TREE=build/2.1/tree POWER_WINDOW_TILE=build/2.1/fie_tile \
	  POWER_WINDOW_TOP=build/2.1/mocoa_fie power-window power-window-fault

.PHONY: power-estimate power-estimate-2.0 power-window power-window-fault power-window-bounds-fault power-window-2.0 power-window-1.2.1 power-window-2.1
