# Own checks of speed grade 2.0 on its routed tile and top, with their fault cases, under build/2.0/checks

# Files that only the flows' own rules make, under the grade's variables, are reached through the grade's
# targets (route-mocoa_fie-2.0 and the like); the others follow the grade's sign-off runs.
GRADE_TILE_ROUTED := $(GRADE_TILE)/10_fill.def
GRADE_TILE_NETLIST := $(GRADE_TILE)/views/fie_tile.v
GRADE_TILE_SPEF := $(GRADE_TILE)/views/fie_tile.spef
GRADE_TILE_LEF := $(GRADE_TILE)/views/fie_tile.lef

# A check runs its fault case even when the layout misses a target, so that the miss and a check that no
# longer sees its faults both show. The target then ends with the check's own status.
# $(call grade_check,NAME,COMMAND,FAULT COMMAND,FAULT SIGN)
define grade_check
	@mkdir -p $(GRADE_CHECKS)
	@echo "== $(1)"; set -o pipefail; $(2) 2>&1 | tee $(GRADE_CHECKS)/$(1).log; status=$$?; \
	echo "== $(1) on its fault case"; \
	if $(3) > $(GRADE_CHECKS)/$(1)_fault.log 2>&1; then \
	  cat $(GRADE_CHECKS)/$(1)_fault.log; echo "$(1): fault case passed"; exit 1; \
	fi; \
	grep -E '$(or $(4),^FAIL)' $(GRADE_CHECKS)/$(1)_fault.log \
	  || { tail -n 20 $(GRADE_CHECKS)/$(1)_fault.log; echo "$(1): fault case failed without its FAIL line"; exit 1; }; \
	exit $$status
endef

# Flat timing
# The top of 2.0 with the tile's netlist and parasitics in every copy, one mode and corner a session
GRADE_FLAT := $(GRADE_CHECKS)/flat
GRADE_FLAT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(GRADE_TOP) \
  MOCOA_FIE_REPORTS=$(GRADE_TOP)/reports MOCOA_FIE_SDC=$(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc \
  FIE_TILE_LEF=$(GRADE_TILE_LEF) FIE_TILE_LIB=$(GRADE_TILE)/views/fie_tile_slow.lib THREADS=4

define grade_flat_timing
	$(GRADE_FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(GRADE_TOP)/final.spef FLAT_TILE_NETLIST=$(GRADE_TILE_NETLIST) FLAT_TILE_SPEF=$(GRADE_TILE_SPEF) \
	  $(CHECKS_PIN) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

flat-timing-2.0: route-mocoa_fie-2.0 views-fie_tile-2.0 \
  $(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc $(GRADE_CONSTRAINTS)/mocoa_fie.shift.sdc $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(GRADE_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call grade_flat_timing,$$mode,$$corner,$(GRADE_FLAT),$(GRADE_TOP)/final.v) \
	      > $(GRADE_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(GRADE_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(GRADE_TOP)/final.v \
	  > $(GRADE_FLAT)/fault/no_hold_cells.v
	@! $(call grade_flat_timing,func,fast,$(GRADE_FLAT)/fault,$(GRADE_FLAT)/fault/no_hold_cells.v) \
	  > $(GRADE_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(GRADE_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@grep -h '^flat func hold fast' $(GRADE_FLAT)/fault/no_hold_cells.log
	@echo "flat timing of 2.0: every mode and corner met; the fault case failed as it must"

# Scan flush
# Both levels' chains are traced on the routed layouts. The tile's spare flops sit on their clusters' low
# ties and stay off every chain.
GRADE_FLUSH_TILE := $(GRADE_CHECKS)/fie_tile_flush
GRADE_FLUSH_TOP := $(GRADE_CHECKS)/mocoa_fie_flush
GRADE_FLUSH_TOP_ENV := FIE_TILE_LEF=$(GRADE_TILE_LEF) SCAN_FLUSH_TILE_CHAINS=$(GRADE_FLUSH_TILE)/chains.txt

$(GRADE_FLUSH_TILE)/netlist.v $(GRADE_FLUSH_TILE)/chains.txt &: $(GRADE_TILE_ROUTED) scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,fie_tile,$<,$(GRADE_FLUSH_TILE))

$(GRADE_FLUSH_TILE)/fault/netlist.v: $(GRADE_TILE_ROUTED) scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TILE_CASE)
	$(call scan_flush_netlist,fie_tile,$<,$(GRADE_FLUSH_TILE)/fault,$(SCAN_FLUSH_TILE_CASE))

$(GRADE_FLUSH_TOP)/netlist.v $(GRADE_FLUSH_TOP)/chains.txt &: $(GRADE_TOP)/final.def $(GRADE_TILE_LEF) \
  $(GRADE_FLUSH_TILE)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(GRADE_FLUSH_TOP),,$(GRADE_FLUSH_TOP_ENV))

$(GRADE_FLUSH_TOP)/fault/netlist.v: $(GRADE_TOP)/final.def $(GRADE_TILE_LEF) $(GRADE_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(GRADE_FLUSH_TOP)/fault,$(SCAN_FLUSH_TOP_CASE),$(GRADE_FLUSH_TOP_ENV))

scan-flush-2.0: $(SCAN_FLUSH_CELLS) $(GRADE_FLUSH_TILE)/netlist.v $(GRADE_FLUSH_TILE)/fault/netlist.v \
  $(GRADE_FLUSH_TOP)/netlist.v $(GRADE_FLUSH_TOP)/fault/netlist.v
	@grep -h -E '^[0-9]+ of' $(GRADE_FLUSH_TILE)/trace.log $(GRADE_FLUSH_TOP)/trace.log
	$(call check_run,fie_tile of 2.0 flush,$(GRADE_FLUSH_TILE)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(GRADE_FLUSH_TILE)/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(GRADE_FLUSH_TILE)/chains.txt))
	@grep -E '^chain' $(GRADE_FLUSH_TILE)/flush.log
	$(call check_run,fie_tile of 2.0 flush with $(notdir $(SCAN_FLUSH_TILE_CASE)),$(GRADE_FLUSH_TILE)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(GRADE_FLUSH_TILE)/fault/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(GRADE_FLUSH_TILE)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(GRADE_FLUSH_TILE)/fault/flush.log
	$(call check_run,mocoa_fie of 2.0 flush,$(GRADE_FLUSH_TOP)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(GRADE_FLUSH_TILE)/netlist.v $(GRADE_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(GRADE_FLUSH_TOP)/chains.txt))
	@grep -E '^chain' $(GRADE_FLUSH_TOP)/flush.log
	$(call check_run,mocoa_fie of 2.0 flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(GRADE_FLUSH_TOP)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(GRADE_FLUSH_TILE)/netlist.v $(GRADE_FLUSH_TOP)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(GRADE_FLUSH_TOP)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(GRADE_FLUSH_TOP)/fault/flush.log

# Clock targets
# The grade's own targets replace those of the specification that it tightens.
check-clock-2.0: clock-fie_tile-2.0 route-mocoa_fie-2.0 scripts/check_clock.tcl \
  scripts/clock_targets-2.0.tcl
	$(call grade_check,clock,tclsh scripts/check_clock.tcl $(GRADE_TILE)/reports/clock.txt \
	  $(GRADE_TOP)/reports/clock_final.txt scripts/clock_targets-2.0.tcl, \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt \
	  scripts/clock_targets-2.0.tcl)
	@! tclsh scripts/check_clock.tcl $(GRADE_TILE)/reports/clock.txt $(GRADE_TOP)/reports/clock_final.txt \
	  tests/cases/clock_targets_listed_met.tcl > $(GRADE_CHECKS)/clock_listed_met.log
	@grep 'met, but listed as missed' $(GRADE_CHECKS)/clock_listed_met.log \
	  || { echo "fault case: a met target listed as missed passed"; exit 1; }

# IR drop
# Both read the whole sign-off runs of the two levels, so they follow them.
GRADE_TILE_RUN ?= build/signoff/fie_tile-2.0
GRADE_TOP_RUN ?= build/signoff/mocoa_fie-2.0
GRADE_TOP_RUN_CONFIG ?= signoff/mocoa_fie-2.0.toml

check-ir-sum-2.0: scripts/check_ir_sum.tcl
	$(call grade_check,ir_sum,tclsh scripts/check_ir_sum.tcl $(GRADE_TILE_RUN)/report.json $(GRADE_TOP_RUN)/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)
	@! tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top_levels.json \
	  > $(GRADE_CHECKS)/ir_sum_levels_fault.log 2>&1 \
	  || { cat $(GRADE_CHECKS)/ir_sum_levels_fault.log; echo "ir_sum: a top run without the tiles' power passed"; exit 1; }
	@grep '^FAIL top' $(GRADE_CHECKS)/ir_sum_levels_fault.log

ir-sram-estimate-2.0: scripts/ir_sram_estimate.tcl
	@mkdir -p $(GRADE_CHECKS)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=$(GRADE_TOP_RUN) IR_BLOCK_RUNS=$(GRADE_TILE_RUN) IR_CONFIG=$(GRADE_TOP_RUN_CONFIG) \
	  IR_OUT=$(GRADE_CHECKS)/ir_estimate $(CHECKS_PIN) $(OPENROAD) -no_splash -no_init -threads 4 -exit \
	  scripts/ir_sram_estimate.tcl > $(GRADE_CHECKS)/ir_estimate/$$rail.log 2>&1 \
	  || { tail -20 $(GRADE_CHECKS)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(GRADE_CHECKS)/ir_estimate/$$rail.log; \
	done

# SLVT share
check-slvt-2.0: views-fie_tile-2.0 route-mocoa_fie-2.0 scripts/check_slvt.tcl
	$(call grade_check,slvt,tclsh scripts/check_slvt.tcl $(GRADE_TILE_NETLIST) $(GRADE_TOP)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

# Top pins
# The grade keeps the pins of 1.2.1, whose view a clean build makes first. The fault case moves clk, a pin that
# the two views share, by one track (0.024 um).
GRADE_PINS_REFERENCE ?= $(METAL_TOP)/views/mocoa_fie.lef
GRADE_TOP_LEF := $(GRADE_TOP)/views/mocoa_fie.lef

check-lef-pins-2.0: views-mocoa_fie-2.0 $(GRADE_PINS_REFERENCE) scripts/check_lef_pins.py
	@mkdir -p $(GRADE_CHECKS)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "clk" && $$1 == "RECT" && !moved { $$2 += 0.024; $$4 += 0.024; moved = 1 } \
	  { print } END { exit !moved }' $(GRADE_TOP_LEF) > $(GRADE_CHECKS)/clk_moved.lef
	$(call grade_check,lef_pins,python3 scripts/check_lef_pins.py $(GRADE_PINS_REFERENCE) $(GRADE_TOP_LEF), \
	  python3 scripts/check_lef_pins.py $(GRADE_PINS_REFERENCE) $(GRADE_CHECKS)/clk_moved.lef,^FAIL pin clk: )

# Every check of the grade, each run whatever the one before gave
GRADE_CHECK_STEPS := flat-timing-2.0 scan-flush-2.0 check-clock-2.0 check-ir-sum-2.0 ir-sram-estimate-2.0 \
  check-slvt-2.0 check-lef-pins-2.0

grade-checks:
	$(call run_steps,$(GRADE_CHECK_STEPS))

.PHONY: flat-timing-2.0 scan-flush-2.0 check-clock-2.0 check-ir-sum-2.0 ir-sram-estimate-2.0 check-slvt-2.0 \
  check-lef-pins-2.0 grade-checks

# Release 1.2.1 rebuilt unchanged: the routed top of its metal fix must equal the release's, whose sum the file
# holds (from the clean run of release 1.2.1); its tile is that of 1.2, which check-release-1.2 holds.
RELEASE_1_2_1_SUMS := eco/release-1.2.1.sha256

check-release-1.2.1: $(METAL_TOP)/final.def $(RELEASE_1_2_1_SUMS)
	sha256sum --check --strict $(RELEASE_1_2_1_SUMS)
	@mkdir -p $(GRADE_CHECKS)/release
	@{ cat $(METAL_TOP)/final.def; echo "# changed"; } > $(GRADE_CHECKS)/release/final.def
	@sed 's|$(METAL_TOP)/final.def|$(GRADE_CHECKS)/release/final.def|' $(RELEASE_1_2_1_SUMS) \
	  > $(GRADE_CHECKS)/release/sums
	@! sha256sum --check --strict $(GRADE_CHECKS)/release/sums > $(GRADE_CHECKS)/release/fault.log 2>&1 \
	  || { echo "fault case: a changed DEF passed"; exit 1; }
	@grep 'FAILED$$' $(GRADE_CHECKS)/release/fault.log

.PHONY: check-release-1.2.1
