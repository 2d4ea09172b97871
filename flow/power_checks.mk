# Own checks of release 2.1 on its routed tile and top, with the fault cases of those of 2.0, under
# build/2.1/checks

POWER_TILE_ROUTED := $(POWER_TILE)/10_fill.def
POWER_TILE_NETLIST := $(POWER_TILE_VIEWS)/fie_tile.v
POWER_TILE_SPEF := $(POWER_TILE_VIEWS)/fie_tile.spef
POWER_TILE_LEF := $(POWER_TILE_VIEWS)/fie_tile.lef

# The checks of 2.0 write their logs to GRADE_CHECKS, which the checks of 2.1 point at their own folder.
POWER_CHECK_STEPS := flat-timing-2.1 scan-flush-2.1 check-spares-2.1 check-clock-2.1 check-ir-sum-2.1 \
  ir-sram-estimate-2.1 check-slvt-2.1 check-lef-pins-2.1

$(POWER_CHECK_STEPS): GRADE_CHECKS = $(POWER_CHECKS)

# Flat timing
POWER_FLAT := $(POWER_CHECKS)/flat
POWER_FLAT_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(POWER_TOP) \
  MOCOA_FIE_REPORTS=$(POWER_TOP)/reports MOCOA_FIE_SDC=$(POWER_CONSTRAINTS)/mocoa_fie.func.sdc \
  FIE_TILE_LEF=$(POWER_TILE_LEF) FIE_TILE_LIB=$(POWER_TILE_VIEWS)/fie_tile_slow.lib THREADS=4

define power_flat_timing
	$(POWER_FLAT_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(POWER_TOP)/final.spef FLAT_TILE_NETLIST=$(POWER_TILE_NETLIST) FLAT_TILE_SPEF=$(POWER_TILE_SPEF) \
	  $(CHECKS_PIN) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

flat-timing-2.1: route-mocoa_fie-2.1 views-fie_tile-2.1 \
  $(POWER_CONSTRAINTS)/mocoa_fie.func.sdc $(POWER_CONSTRAINTS)/mocoa_fie.shift.sdc $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(POWER_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call power_flat_timing,$$mode,$$corner,$(POWER_FLAT),$(POWER_TOP)/final.v) \
	      > $(POWER_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(POWER_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(POWER_TOP)/final.v \
	  > $(POWER_FLAT)/fault/no_hold_cells.v
	@! $(call power_flat_timing,func,fast,$(POWER_FLAT)/fault,$(POWER_FLAT)/fault/no_hold_cells.v) \
	  > $(POWER_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(POWER_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@grep -h '^flat func hold fast' $(POWER_FLAT)/fault/no_hold_cells.log
	@echo "flat timing of 2.1: every mode and corner met; the fault case failed as it must"

# Scan flush
POWER_FLUSH_TILE := $(POWER_CHECKS)/fie_tile_flush
POWER_FLUSH_TOP := $(POWER_CHECKS)/mocoa_fie_flush
POWER_FLUSH_TOP_ENV := FIE_TILE_LEF=$(POWER_TILE_LEF) SCAN_FLUSH_TILE_CHAINS=$(POWER_FLUSH_TILE)/chains.txt

$(POWER_FLUSH_TILE)/netlist.v $(POWER_FLUSH_TILE)/chains.txt &: $(POWER_TILE_ROUTED) scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,fie_tile,$<,$(POWER_FLUSH_TILE))

$(POWER_FLUSH_TILE)/fault/netlist.v: $(POWER_TILE_ROUTED) scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TILE_CASE)
	$(call scan_flush_netlist,fie_tile,$<,$(POWER_FLUSH_TILE)/fault,$(SCAN_FLUSH_TILE_CASE))

$(POWER_FLUSH_TOP)/netlist.v $(POWER_FLUSH_TOP)/chains.txt &: $(POWER_TOP)/final.def $(POWER_TILE_LEF) \
  $(POWER_FLUSH_TILE)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(POWER_FLUSH_TOP),,$(POWER_FLUSH_TOP_ENV))

$(POWER_FLUSH_TOP)/fault/netlist.v: $(POWER_TOP)/final.def $(POWER_TILE_LEF) $(POWER_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(POWER_FLUSH_TOP)/fault,$(SCAN_FLUSH_TOP_CASE),$(POWER_FLUSH_TOP_ENV))

# The routed files have their rules only in the makes of 2.1, which the layout targets run first.
scan-flush-2.1: route-fie_tile-2.1 views-fie_tile-2.1 route-mocoa_fie-2.1
	@$(MAKE) --no-print-directory scan-flush-2.1-run

scan-flush-2.1-run: $(SCAN_FLUSH_CELLS) $(POWER_FLUSH_TILE)/netlist.v $(POWER_FLUSH_TILE)/fault/netlist.v \
  $(POWER_FLUSH_TOP)/netlist.v $(POWER_FLUSH_TOP)/fault/netlist.v
	@grep -h -E '^[0-9]+ of' $(POWER_FLUSH_TILE)/trace.log $(POWER_FLUSH_TOP)/trace.log
	$(call check_run,fie_tile of 2.1 flush,$(POWER_FLUSH_TILE)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(POWER_FLUSH_TILE)/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(POWER_FLUSH_TILE)/chains.txt))
	@grep -E '^chain' $(POWER_FLUSH_TILE)/flush.log
	$(call check_run,fie_tile of 2.1 flush with $(notdir $(SCAN_FLUSH_TILE_CASE)),$(POWER_FLUSH_TILE)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(POWER_FLUSH_TILE)/fault/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(POWER_FLUSH_TILE)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(POWER_FLUSH_TILE)/fault/flush.log
	$(call check_run,mocoa_fie of 2.1 flush,$(POWER_FLUSH_TOP)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(POWER_FLUSH_TILE)/netlist.v $(POWER_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(POWER_FLUSH_TOP)/chains.txt))
	@grep -E '^chain' $(POWER_FLUSH_TOP)/flush.log
	$(call check_run,mocoa_fie of 2.1 flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(POWER_FLUSH_TOP)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(POWER_FLUSH_TILE)/netlist.v $(POWER_FLUSH_TOP)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(POWER_FLUSH_TOP)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(POWER_FLUSH_TOP)/fault/flush.log

# Spares
# Both routed levels against the plan of 2.0, then two faults that must fail: the top read as if it held the
# REVISION of 2.0, and the tile against a plan whose reach is cut to a third.
POWER_SPARES_CHECKS := $(POWER_CHECKS)/spares
POWER_SPARES_LEFS := $(filter-out $(GRADE_TILE)/views/fie_tile.lef,$(GRADE_SPARES_LEFS)) $(POWER_TILE_LEF)

check-spares-2.1: route-fie_tile-2.1 views-fie_tile-2.1 route-mocoa_fie-2.1 $(POWER_SPARES_PLAN) \
  scripts/check_spares.py
	@mkdir -p $(POWER_SPARES_CHECKS)
	set -o pipefail; python3 scripts/check_spares.py --level fie_tile --plan $(POWER_SPARES_PLAN) \
	  --def $(POWER_TILE_ROUTED) --lef $(POWER_SPARES_LEFS) | tee $(POWER_SPARES_CHECKS)/spares_fie_tile.log
	set -o pipefail; python3 scripts/check_spares.py --level mocoa_fie --plan $(POWER_SPARES_PLAN) \
	  --def $(POWER_TOP)/final.def --revision $(POWER_REVISION) --lef $(POWER_SPARES_LEFS) \
	  | tee $(POWER_SPARES_CHECKS)/spares_mocoa_fie.log
	@! python3 scripts/check_spares.py --level mocoa_fie --plan $(POWER_SPARES_PLAN) --def $(POWER_TOP)/final.def \
	  --revision $(GRADE_REVISION) --lef $(POWER_SPARES_LEFS) > $(POWER_SPARES_CHECKS)/fault_revision.log
	@grep -m 1 'FAIL revision' $(POWER_SPARES_CHECKS)/fault_revision.log \
	  || { echo "fault case: the REVISION $(GRADE_REVISION) passed"; exit 1; }
	@python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["max_distance_um"] /= 3; \
	  json.dump(plan, open(sys.argv[2], "w"))' $(POWER_SPARES_PLAN) $(POWER_SPARES_CHECKS)/reach_cut.json
	@! python3 scripts/check_spares.py --level fie_tile --plan $(POWER_SPARES_CHECKS)/reach_cut.json \
	  --def $(POWER_TILE_ROUTED) --lef $(POWER_SPARES_LEFS) > $(POWER_SPARES_CHECKS)/fault_reach.log
	@grep -m 1 'FAIL reach' $(POWER_SPARES_CHECKS)/fault_reach.log \
	  || { echo "fault case: the tile passed a reach of a third"; exit 1; }

# Clock targets
# Those of 2.0, whose two listed misses may stand only at the figures of the routed top of 2.0 (skew off the
# ports 75.1 ps, SRAM clock lead -0.4 to 80.8 ps); 2.1 meets the skew, so only the lead stays listed. Fault
# cases: the reports that miss every target, a met target listed as missed, and the top's report of 2.1
# with either figure 0.1 ps beyond the bound of 2.0.
POWER_CLOCK_TILE := $(POWER_TILE)/reports/clock.txt
POWER_CLOCK_TOP := $(POWER_TOP)/reports/clock_final.txt
POWER_CLOCK_TARGETS := scripts/clock_targets-2.1.tcl

check-clock-2.1: clock-fie_tile-2.1 route-mocoa_fie-2.1 scripts/check_clock.tcl scripts/clock_targets-2.0.tcl \
  $(POWER_CLOCK_TARGETS)
	$(call grade_check,clock,tclsh scripts/check_clock.tcl $(POWER_CLOCK_TILE) $(POWER_CLOCK_TOP) \
	  $(POWER_CLOCK_TARGETS), \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt \
	  $(POWER_CLOCK_TARGETS))
	@! tclsh scripts/check_clock.tcl $(POWER_CLOCK_TILE) $(POWER_CLOCK_TOP) tests/cases/clock_targets_listed_met.tcl \
	  > $(POWER_CHECKS)/clock_listed_met.log
	@grep 'met, but listed as missed' $(POWER_CHECKS)/clock_listed_met.log \
	  || { echo "fault case: a met target listed as missed passed"; exit 1; }
	@awk '$$1 " " $$2 " " $$3 == "clock clk slow:" && $$6 == "off" { $$12 = sprintf("%.1f", $$10 + 75.2) } \
	  { print }' $(POWER_CLOCK_TOP) > $(POWER_CHECKS)/clock_skew_worse.txt
	@awk '$$1 " " $$2 " " $$3 == "clock clk slow:" && $$5 == "registers" && $$6 == "at" { mean = $$(NF - 1) } \
	  $$1 " " $$2 " " $$3 == "clock clk slow:" && $$5 == "SRAM" { $$9 = sprintf("%.1f", mean - 80.9) } \
	  { print }' $(POWER_CLOCK_TOP) > $(POWER_CHECKS)/clock_sram_worse.txt
	@for case in skew sram; do \
	  ! tclsh scripts/check_clock.tcl $(POWER_CLOCK_TILE) $(POWER_CHECKS)/clock_$${case}_worse.txt \
	    $(POWER_CLOCK_TARGETS) > $(POWER_CHECKS)/clock_$${case}_worse.log \
	    || { echo "fault case: the $$case figure beyond its bound passed"; exit 1; }; \
	done
	@grep '^FAIL top clk slow: skew of the registers off the ports 75.2 ps' $(POWER_CHECKS)/clock_skew_worse.log \
	  || { echo "fault case: a skew of 75.2 ps failed, but not on the skew"; exit 1; }
	@grep '^FAIL top clk slow: SRAM clock pins lead .* worse than its listed figure' $(POWER_CHECKS)/clock_sram_worse.log \
	  || { echo "fault case: an SRAM lead of 80.9 ps failed, but not on its listed bound"; exit 1; }

# IR drop
# Both read the whole sign-off runs of the two levels, so they follow them.
POWER_TILE_RUN ?= build/signoff/fie_tile-2.1
POWER_TOP_RUN ?= build/signoff/mocoa_fie-2.1

check-ir-sum-2.1: scripts/check_ir_sum.tcl
	$(call grade_check,ir_sum,tclsh scripts/check_ir_sum.tcl $(POWER_TILE_RUN)/report.json $(POWER_TOP_RUN)/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)
	@! tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top_levels.json \
	  > $(POWER_CHECKS)/ir_sum_levels_fault.log 2>&1 \
	  || { cat $(POWER_CHECKS)/ir_sum_levels_fault.log; echo "ir_sum: a top run without the tiles' power passed"; exit 1; }
	@grep '^FAIL top' $(POWER_CHECKS)/ir_sum_levels_fault.log

ir-sram-estimate-2.1: scripts/ir_sram_estimate.tcl
	@mkdir -p $(POWER_CHECKS)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=$(POWER_TOP_RUN) IR_BLOCK_RUNS=$(POWER_TILE_RUN) IR_CONFIG=signoff/mocoa_fie-2.1.toml \
	  IR_OUT=$(POWER_CHECKS)/ir_estimate $(CHECKS_PIN) $(OPENROAD) -no_splash -no_init -threads 4 -exit \
	  scripts/ir_sram_estimate.tcl > $(POWER_CHECKS)/ir_estimate/$$rail.log 2>&1 \
	  || { tail -20 $(POWER_CHECKS)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(POWER_CHECKS)/ir_estimate/$$rail.log; \
	done

# SLVT share
check-slvt-2.1: views-fie_tile-2.1 route-mocoa_fie-2.1 scripts/check_slvt.tcl
	$(call grade_check,slvt,tclsh scripts/check_slvt.tcl $(POWER_TILE_NETLIST) $(POWER_TOP)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

# Top pins
# The top of 2.1 keeps the pins of the top of 2.0. The fault case moves clk by one track (0.024 um).
POWER_PINS_REFERENCE ?= $(GRADE_TOP)/views/mocoa_fie.lef
POWER_TOP_LEF := $(POWER_TOP)/views/mocoa_fie.lef

check-lef-pins-2.1: views-mocoa_fie-2.1 $(POWER_PINS_REFERENCE) scripts/check_lef_pins.py
	@mkdir -p $(POWER_CHECKS)
	@awk '$$1 == "PIN" { pin = $$2 } pin == "clk" && $$1 == "RECT" && !moved { $$2 += 0.024; $$4 += 0.024; moved = 1 } \
	  { print } END { exit !moved }' $(POWER_TOP_LEF) > $(POWER_CHECKS)/clk_moved.lef
	$(call grade_check,lef_pins,python3 scripts/check_lef_pins.py $(POWER_PINS_REFERENCE) $(POWER_TOP_LEF), \
	  python3 scripts/check_lef_pins.py $(POWER_PINS_REFERENCE) $(POWER_CHECKS)/clk_moved.lef,^FAIL pin clk: )

# As for the pins of the top of 2.0, only the outermost make builds its view.
ifeq ($(origin MOCOA_FIE_BUILD),file)
$(GRADE_TOP)/views/mocoa_fie.lef:
	@$(MAKE) --no-print-directory views-mocoa_fie-2.0
endif

power-checks:
	$(call run_steps,$(POWER_CHECK_STEPS))

.PHONY: $(POWER_CHECK_STEPS) scan-flush-2.1-run power-checks

# Release 2.0 rebuilt unchanged: both routed levels of the grade, made again by make, must equal the
# release's, whose sums the file holds.
RELEASE_2_0_SUMS := eco/release-2.0.sha256

check-release-2.0: route-fie_tile-2.0 route-mocoa_fie-2.0 $(RELEASE_2_0_SUMS)
	sha256sum --check --strict $(RELEASE_2_0_SUMS)
	@mkdir -p $(POWER_CHECKS)/release
	@{ cat $(GRADE_TOP)/final.def; echo "# changed"; } > $(POWER_CHECKS)/release/final.def
	@sed 's|$(GRADE_TOP)/final.def|$(POWER_CHECKS)/release/final.def|' $(RELEASE_2_0_SUMS) \
	  > $(POWER_CHECKS)/release/sums
	@! sha256sum --check --strict $(POWER_CHECKS)/release/sums > $(POWER_CHECKS)/release/fault.log 2>&1 \
	  || { echo "fault case: a changed DEF passed"; exit 1; }
	@grep 'FAILED$$' $(POWER_CHECKS)/release/fault.log

.PHONY: check-release-2.0
