# Four-state reset check on the RTL, scan shift flush on the placed and routed netlists, and the targets
# that sign-off does not measure
# Each target also runs its fault case, which must fail.

include tools/checks.mk

CHECKS_BUILD := build/checks
CHECKS_CPUS ?= 8-10
CHECKS_PIN := taskset -c $(CHECKS_CPUS)
OPENROAD ?= openroad

# A run passes when the simulator exits 0 and the log holds the bench's PASS line. A fault case passes only
# when the simulator exits nonzero and the log holds the FAIL line, so that a case which does not build
# cannot pass for a failure.
# $(call check_run,NAME,LOG,VERDICT,pass or fail,COMMAND)
define check_run
	@mkdir -p $(dir $(strip $(2)))
	@$(CHECKS_PIN) /usr/bin/time -f "%e s" -o $(strip $(2)).time $(5) > $(2) 2>&1; status=$$?; \
	if [ "$(strip $(4))" = pass ] && [ $$status -eq 0 ] && grep -qx "$(strip $(3)) PASS" $(2); then \
	  echo "$(1): $(strip $(3)) PASS in $$(tail -n 1 $(2).time)"; \
	elif [ "$(strip $(4))" = fail ] && [ $$status -ne 0 ] && grep -qx "$(strip $(3)) FAIL" $(2); then \
	  echo "$(1): $(strip $(3)) FAIL as it must, in $$(tail -n 1 $(2).time)"; \
	else \
	  grep -v warning $(2) | tail -n 20; echo "$(1): expected $(strip $(3)) $(strip $(4)), see $(2)"; exit 1; \
	fi
endef

# Reset check
# The fault case is one RTL file patched in a copy of rtl/.
RESET_X_BUILD := $(CHECKS_BUILD)/reset_x
RESET_X_CASE := tests/cases/reset_x_arvalid.patch
SRAM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v
RESET_X_MODELS := tb/models/ICGx2_ASAP7_75t_R.v $(SRAM_MODELS)

check-reset-x:
	$(call check_run,reset check,$(RESET_X_BUILD)/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(MOCOA_FIE_RTL) $(RESET_X_MODELS) tb/reset_x_tb.sv))
	@rm -rf $(RESET_X_BUILD)/fault
	@mkdir -p $(RESET_X_BUILD)/fault
	@cp -r rtl $(RESET_X_BUILD)/fault/
	@patch -s -p1 -d $(RESET_X_BUILD)/fault < $(RESET_X_CASE)
	$(call check_run,reset check on $(notdir $(RESET_X_CASE)),$(RESET_X_BUILD)/fault.log,RESET X,fail, \
	  $(call check_simulate,reset_x_tb,$(patsubst rtl/%,$(RESET_X_BUILD)/fault/rtl/%,$(MOCOA_FIE_RTL)) \
	  $(RESET_X_MODELS) tb/reset_x_tb.sv))

# Cell models
# The kit has Verilog models of its RVT cells only, so the LVT and SLVT cells take renamed copies.
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_FLUSH_CELLS := $(CHECKS_BUILD)/cells/asap7sc7p5t_L.v $(CHECKS_BUILD)/cells/asap7sc7p5t_SL.v
SCAN_FLUSH_MODELS := $(sort $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_*.v)) $(SCAN_FLUSH_CELLS)

$(SCAN_FLUSH_CELLS) &: scripts/scan_flush_cells.sh
	scripts/scan_flush_cells.sh $(KIT_MODELS) $(CHECKS_BUILD)/cells

# Chains and netlists
# The chains are traced on the placed DEF, and a fault case edits the netlist only after that trace.
# $(call scan_flush_netlist,LEVEL,DEF,OUT,CASE,MORE_ENVIRONMENT)
define scan_flush_netlist
	@mkdir -p $(3)
	@echo "$(1) chains from $(2)$(if $(4), and a netlist damaged by $(notdir $(4)))"
	@$(if $(4),SCAN_FLUSH_CASE=$(4)) SCAN_FLUSH_LEVEL=$(1) SCAN_FLUSH_DEF=$(2) SCAN_FLUSH_OUT=$(3) $(5) \
	  $(CHECKS_PIN) $(OPENROAD) -no_splash -exit scripts/scan_flush_netlist.tcl > $(3)/trace.log 2>&1 \
	  || { grep -v '^\[INFO' $(3)/trace.log | tail -20; exit 1; }
	@grep -E '^(chain|[0-9]+ of)' $(3)/trace.log $(if $(4),| tail -n 1)
endef

SCAN_FLUSH_TILE := $(CHECKS_BUILD)/fie_tile
SCAN_FLUSH_TOP := $(CHECKS_BUILD)/mocoa_fie
SCAN_FLUSH_TILE_CASE := tests/cases/scan_flush_tile_cross.tcl
SCAN_FLUSH_TOP_CASE := tests/cases/scan_flush_top_cut.tcl
SCAN_FLUSH_TOP_ENV := FIE_TILE_LEF=$(FIE_TILE_LEF) SCAN_FLUSH_TILE_CHAINS=$(SCAN_FLUSH_TILE)/chains.txt

$(SCAN_FLUSH_TILE)/netlist.v $(SCAN_FLUSH_TILE)/chains.txt &: $(FIE_TILE_BUILD)/6_place.def \
  scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,fie_tile,$<,$(SCAN_FLUSH_TILE))

$(SCAN_FLUSH_TILE)/fault/netlist.v: $(FIE_TILE_BUILD)/6_place.def scripts/scan_flush_netlist.tcl \
  $(SCAN_FLUSH_TILE_CASE)
	$(call scan_flush_netlist,fie_tile,$<,$(SCAN_FLUSH_TILE)/fault,$(SCAN_FLUSH_TILE_CASE))

$(SCAN_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_TOP)/chains.txt &: $(MOCOA_FIE_BUILD)/placed.def $(FIE_TILE_LEF) \
  $(SCAN_FLUSH_TILE)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(SCAN_FLUSH_TOP),,$(SCAN_FLUSH_TOP_ENV))

$(SCAN_FLUSH_TOP)/fault/netlist.v: $(MOCOA_FIE_BUILD)/placed.def $(FIE_TILE_LEF) $(SCAN_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(SCAN_FLUSH_TOP)/fault,$(SCAN_FLUSH_TOP_CASE),$(SCAN_FLUSH_TOP_ENV))

# Flush runs
# The fault netlist keeps the chain table of the intact one, so that the damage shows as mismatches.
SCAN_FLUSH_BENCH := scripts/scan_flush_check.sv

scan-flush-fie_tile: $(SCAN_FLUSH_CELLS) $(SCAN_FLUSH_TILE)/netlist.v $(SCAN_FLUSH_TILE)/fault/netlist.v
	$(call check_run,fie_tile flush,$(SCAN_FLUSH_TILE)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_TILE)/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SCAN_FLUSH_TILE)/chains.txt))
	@grep -E '^chain' $(SCAN_FLUSH_TILE)/flush.log
	$(call check_run,fie_tile flush with $(notdir $(SCAN_FLUSH_TILE_CASE)),$(SCAN_FLUSH_TILE)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_TILE)/fault/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SCAN_FLUSH_TILE)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SCAN_FLUSH_TILE)/fault/flush.log

# The routed tile's chains, with the hold cells that repair put on their hops
SCAN_FLUSH_ROUTED := $(CHECKS_BUILD)/fie_tile_routed

$(SCAN_FLUSH_ROUTED)/netlist.v $(SCAN_FLUSH_ROUTED)/chains.txt &: $(FIE_TILE_BUILD)/10_fill.def \
  scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,fie_tile,$<,$(SCAN_FLUSH_ROUTED))

$(SCAN_FLUSH_ROUTED)/fault/netlist.v: $(FIE_TILE_BUILD)/10_fill.def scripts/scan_flush_netlist.tcl \
  $(SCAN_FLUSH_TILE_CASE)
	$(call scan_flush_netlist,fie_tile,$<,$(SCAN_FLUSH_ROUTED)/fault,$(SCAN_FLUSH_TILE_CASE))

scan-flush-fie_tile-routed: $(SCAN_FLUSH_CELLS) $(SCAN_FLUSH_ROUTED)/netlist.v $(SCAN_FLUSH_ROUTED)/fault/netlist.v
	$(call check_run,routed fie_tile flush,$(SCAN_FLUSH_ROUTED)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_ROUTED)/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SCAN_FLUSH_ROUTED)/chains.txt))
	@grep -E '^chain' $(SCAN_FLUSH_ROUTED)/flush.log
	$(call check_run,routed fie_tile flush with $(notdir $(SCAN_FLUSH_TILE_CASE)),$(SCAN_FLUSH_ROUTED)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SCAN_FLUSH_ROUTED)/fault/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SCAN_FLUSH_ROUTED)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SCAN_FLUSH_ROUTED)/fault/flush.log

scan-flush-mocoa_fie: $(SCAN_FLUSH_CELLS) $(SCAN_FLUSH_TILE)/netlist.v $(SCAN_FLUSH_TOP)/netlist.v \
  $(SCAN_FLUSH_TOP)/fault/netlist.v
	$(call check_run,mocoa_fie flush,$(SCAN_FLUSH_TOP)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_TILE)/netlist.v $(SCAN_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(SCAN_FLUSH_TOP)/chains.txt))
	@grep -E '^chain' $(SCAN_FLUSH_TOP)/flush.log
	$(call check_run,mocoa_fie flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(SCAN_FLUSH_TOP)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_TILE)/netlist.v $(SCAN_FLUSH_TOP)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(SCAN_FLUSH_TOP)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SCAN_FLUSH_TOP)/fault/flush.log

# The routed top's chains, with the hold cells that repair put on their hops, through the routed tiles
SCAN_FLUSH_TOP_ROUTED := $(CHECKS_BUILD)/mocoa_fie_routed
SCAN_FLUSH_TOP_ROUTED_ENV := FIE_TILE_LEF=$(FIE_TILE_LEF) SCAN_FLUSH_TILE_CHAINS=$(SCAN_FLUSH_ROUTED)/chains.txt

$(SCAN_FLUSH_TOP_ROUTED)/netlist.v $(SCAN_FLUSH_TOP_ROUTED)/chains.txt &: $(MOCOA_FIE_BUILD)/final.def \
  $(FIE_TILE_LEF) $(SCAN_FLUSH_ROUTED)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(SCAN_FLUSH_TOP_ROUTED),,$(SCAN_FLUSH_TOP_ROUTED_ENV))

$(SCAN_FLUSH_TOP_ROUTED)/fault/netlist.v: $(MOCOA_FIE_BUILD)/final.def $(FIE_TILE_LEF) \
  $(SCAN_FLUSH_ROUTED)/chains.txt scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(SCAN_FLUSH_TOP_ROUTED)/fault,$(SCAN_FLUSH_TOP_CASE),$(SCAN_FLUSH_TOP_ROUTED_ENV))

scan-flush-mocoa_fie-routed: $(SCAN_FLUSH_CELLS) $(SCAN_FLUSH_ROUTED)/netlist.v $(SCAN_FLUSH_TOP_ROUTED)/netlist.v \
  $(SCAN_FLUSH_TOP_ROUTED)/fault/netlist.v
	$(call check_run,routed mocoa_fie flush,$(SCAN_FLUSH_TOP_ROUTED)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_ROUTED)/netlist.v $(SCAN_FLUSH_TOP_ROUTED)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(SCAN_FLUSH_TOP_ROUTED)/chains.txt))
	@grep -E '^chain' $(SCAN_FLUSH_TOP_ROUTED)/flush.log
	$(call check_run,routed mocoa_fie flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(SCAN_FLUSH_TOP_ROUTED)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_ROUTED)/netlist.v $(SCAN_FLUSH_TOP_ROUTED)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(SCAN_FLUSH_TOP_ROUTED)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SCAN_FLUSH_TOP_ROUTED)/fault/flush.log

# Targets that sign-off does not measure, on the routed levels
# Each script reads reports or netlists, prints a line per target and exits 1 on a miss. Each fault case
# must fail it.
# $(call target_check,NAME,COMMAND,FAULT COMMAND)
define target_check
	@echo "== $(1)"
	@$(2)
	@echo "== $(1) on its fault case"
	@! $(3) > $(CHECKS_BUILD)/$(1)_fault.log 2>&1 || { cat $(CHECKS_BUILD)/$(1)_fault.log; echo "$(1): fault case passed"; exit 1; }
	@grep '^FAIL' $(CHECKS_BUILD)/$(1)_fault.log
endef

check-clock: $(FIE_TILE_BUILD)/reports/clock.txt $(MOCOA_FIE_BUILD)/reports/clock_final.txt scripts/check_clock.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,clock,tclsh scripts/check_clock.tcl $(FIE_TILE_BUILD)/reports/clock.txt \
	  $(MOCOA_FIE_BUILD)/reports/clock_final.txt, \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt)

# It reads both levels' whole sign-off runs, so it follows them. Its second fault case is a top run whose
# levels check failed, where the tiles' power is left out.
check-ir-sum: scripts/check_ir_sum.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,ir_sum,tclsh scripts/check_ir_sum.tcl build/signoff/fie_tile/report.json \
	  build/signoff/mocoa_fie/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)
	$(call target_check,ir_sum_levels,true, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top_levels.json)

# The top's static drop with each SRAM counted once, at the specification's power, beside sign-off's count of
# Liberty power plus that figure. It reads the top's and the tile's whole sign-off runs.
ir-sram-estimate: scripts/ir_sram_estimate.tcl
	@mkdir -p $(CHECKS_BUILD)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=build/signoff/mocoa_fie IR_BLOCK_RUNS=build/signoff/fie_tile \
	  IR_CONFIG=signoff/mocoa_fie.toml IR_OUT=$(CHECKS_BUILD)/ir_estimate \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/ir_sram_estimate.tcl \
	  > $(CHECKS_BUILD)/ir_estimate/$$rail.log 2>&1 || { tail -20 $(CHECKS_BUILD)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(CHECKS_BUILD)/ir_estimate/$$rail.log; \
	done

# The top's power by part, from both levels' whole sign-off runs
power-parts: scripts/power_parts.py
	python3 scripts/power_parts.py build/signoff/mocoa_fie build/signoff/fie_tile signoff/mocoa_fie.limits.toml

check-slvt: $(FIE_TILE_SPEF) $(MOCOA_FIE_BUILD)/final.def scripts/check_slvt.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,slvt,tclsh scripts/check_slvt.tcl build/fie_tile/views/fie_tile.v $(MOCOA_FIE_BUILD)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

.PHONY: ir-sram-estimate power-parts check-reset-x scan-flush-fie_tile scan-flush-fie_tile-routed scan-flush-mocoa_fie scan-flush-mocoa_fie-routed \
  check-clock check-ir-sum check-slvt
