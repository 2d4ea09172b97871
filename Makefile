# Mocoa-FIE build
# Tool commands come from tools/tools.mk, the layout of each level from its fragment under flow/.

SHELL := bash
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/common/stamp.mk

# RTL, in the reading order of each level's design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
FIE_TILE_RTL := $(call design_files,designs/fie_tile.json)
MOCOA_FIE_RTL := $(call design_files,design.json)

include flow/fie_tile/rules.mk
-include flow/mocoa_fie/rules.mk
include flow/common/checks.mk
include eco/rules.mk
include eco/spares.mk
include eco/metal.mk
include eco/grade.mk
include flow/grade.mk
include flow/grade_spares.mk
include flow/grade_checks.mk
include eco/power.mk
include tests/units/units.mk
include flow/power.mk
include flow/power_checks.mk

# The hand-off set of release 2.1 is made from both levels of 2.1, their sign-off runs and the constraints
# of the speed grade, which 2.1 keeps.
HANDOFF_TOP_BUILD := $(POWER_TOP)
HANDOFF_TOP_RUN := mocoa_fie-2.1
HANDOFF_TILE_BUILD := $(POWER_TILE)
HANDOFF_TILE_RUN := fie_tile-2.1
HANDOFF_CONSTRAINTS := $(POWER_CONSTRAINTS)
HANDOFF_BOUND_FAULT := 'FAIL slack func typical: rst_n setup slack'
include flow/handoff.mk

# The set of release 2.0, from both levels laid out at 833 ps and their sign-off runs, in a folder of its own
handoff-2.0:
	@$(MAKE) --no-print-directory HANDOFF_DIR=build/2.0/handoff HANDOFF_TOP_BUILD=$(GRADE_TOP) \
	  HANDOFF_TOP_RUN=mocoa_fie-2.0 HANDOFF_TILE_BUILD=$(GRADE_TILE) HANDOFF_TILE_RUN=fie_tile-2.0 \
	  HANDOFF_CONSTRAINTS=$(GRADE_CONSTRAINTS) HANDOFF_BOUND_FAULT= handoff

# The set of release 1.2.1, from the tile of 1.2, the top of 1.2.1 and their sign-off runs, in a folder of
# its own
handoff-1.2.1:
	@$(MAKE) --no-print-directory HANDOFF_DIR=build/1.2.1/handoff HANDOFF_TOP_BUILD=$(METAL_TOP) \
	  HANDOFF_TOP_RUN=mocoa_fie-metal HANDOFF_TILE_BUILD=$(SPARES_TILE) HANDOFF_TILE_RUN=fie_tile-spares \
	  HANDOFF_CONSTRAINTS=constraints HANDOFF_BOUND_FAULT= handoff

.PHONY: handoff-2.0 handoff-1.2.1

# A speed grade synthesizes into a folder of its own, against its own constraints.
SYNTH_BUILD ?= build/synth
CONSTRAINTS ?= constraints
SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib

# Synthesis
# The top takes the tile as a hardened block, from its slow view, and the SRAMs' views last.
define synthesize
	@echo "$(1) synthesis"
	@rm -rf $(@D)/stages
	@/usr/bin/time -f "synthesis %e s %M kB" -o $(@D)/synth.time \
	  $(SYNTHESIZE) top=$(1) out=$(@D) sdc=$(CONSTRAINTS)/$(1).func.sdc $(2) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth.time $(@D)/cells.txt
endef

$(SYNTH_BUILD)/fie_tile/synth.stamp: FORCE tools/synth.tcl $(CONSTRAINTS)/fie_tile.func.sdc $(FIE_TILE_RTL)
	$(content_stamp)

$(SYNTH_BUILD)/fie_tile/fie_tile.v: $(SYNTH_BUILD)/fie_tile/synth.stamp
	$(call synthesize,fie_tile,$(FIE_TILE_RTL))

$(SYNTH_BUILD)/mocoa_fie/synth.stamp: FORCE tools/synth.tcl constraints/mocoa_fie.func.sdc $(MOCOA_FIE_RTL) \
  $(FIE_TILE_LIB)
	$(content_stamp)

$(SYNTH_BUILD)/mocoa_fie/mocoa_fie.v: $(SYNTH_BUILD)/mocoa_fie/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile macro_lib=$(FIE_TILE_LIB) \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(MOCOA_FIE_RTL))

synth-mocoa_fie: $(SYNTH_BUILD)/mocoa_fie/mocoa_fie.v

# Sign-off: sources, bench, coverage and mutants of each level, and the early check of its constraints and taps
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out build/signoff/$*.bench

early-mocoa_fie: $(MOCOA_FIE_EARLY)
	signoff run $(MOCOA_FIE_SIGNOFF) --early $(MOCOA_FIE_EARLY)

# Every step of a list runs, so that one failure does not hide the next, and the closing line counts them.
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); result=passed; \
	  else failed=$$((failed + 1)); result=FAILED; fi; \
	  echo "== $$step $$result in $$((SECONDS - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Continuous integration
# Four lanes run side by side, each on build folders and patched trees of its own, with a simulator cache
# of its own: the flows of the released levels with the released benches, the benches of the patched tops
# of 1.1 and 1.2, those of 1.2.1 and 2.0, and the benches and flows of 2.1. The patched trees are made
# first, one after the other. Each lane runs every step of its list; the lanes' logs are printed in full,
# and ci fails if a step of any lane failed.
CI_LANE_FLOW := place-fie_tile equivalence-fie_tile check-fie_tile early-fie_tile place-mocoa_fie check-mocoa_fie \
  early-mocoa_fie check-reset-x scan-flush-fie_tile scan-flush-mocoa_fie bench-fie_tile bench-mocoa_fie
CI_LANE_PATCHED := bench-mocoa_fie-eco check-reset-x-eco bench-mocoa_fie-spares check-reset-x-spares holes-benches
CI_LANE_GRADE := bench-mocoa_fie-metal check-reset-x-metal sticky-benches bench-mocoa_fie-2.0 bench-fie_tile-2.0 \
  check-reset-x-2.0 grade-benches
CI_LANE_POWER := bench-mocoa_fie-2.1 bench-fie_tile-2.1 check-reset-x-2.1 power-benches power-units place-fie_tile-2.1 \
  equivalence-fie_tile-2.1 check-fie_tile-2.1 early-fie_tile-2.1 place-mocoa_fie-2.1 check-mocoa_fie-2.1 early-mocoa_fie-2.1
CI_STEPS := $(CI_LANE_FLOW) $(CI_LANE_PATCHED) $(CI_LANE_GRADE) $(CI_LANE_POWER)
CI_TREES := $(ECO_BUILD)/design.json $(SPARES_BUILD)/design.json $(METAL_BUILD)/design.json \
  $(GRADE_BUILD)/design.json $(GRADE_BUILD)/fie_tile.json $(POWER_BUILD)/design.json $(POWER_BUILD)/fie_tile.json
CI_LOGS := build/ci

ci-lane:
	$(call run_steps,$(CI_LANE_STEPS))

ci_lane = $(MAKE) --no-print-directory CHECK_SIM_CACHE=$(CI_LOGS)/cache-$(1) CI_LANE_STEPS="$(2)" ci-lane \
  > $(CI_LOGS)/$(1).log 2>&1; echo $$? > $(CI_LOGS)/$(1).status

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@echo "== patched trees"
	@$(MAKE) --no-print-directory $(CI_TREES)
	@start=$$SECONDS; \
	{ $(call ci_lane,flow,$(CI_LANE_FLOW)); } & \
	{ $(call ci_lane,patched,$(CI_LANE_PATCHED)); } & \
	{ $(call ci_lane,grade,$(CI_LANE_GRADE)); } & \
	{ $(call ci_lane,power,$(CI_LANE_POWER)); } & \
	wait; \
	failed=0; \
	for lane in flow patched grade power; do \
	  echo "==== lane $$lane"; cat $(CI_LOGS)/$$lane.log; \
	  test "$$(cat $(CI_LOGS)/$$lane.status)" = 0 || failed=1; \
	done; \
	echo "ci: $$(cat $(CI_LOGS)/*.log | grep -c '^== .* passed in') of $(words $(CI_STEPS)) steps passed," \
	  "$$(cat $(CI_LOGS)/*.log | grep -c '^== .* FAILED in') failed, in $$((SECONDS - start)) s"; \
	test $$failed -eq 0

# Sign-off of release 2.1 from the committed files, outside CI
# The earlier releases are rebuilt first and must equal their sums: the released tile and top as release 1.0.1
# built them, the top of 1.1 from its ECO, both levels of 1.2, the top of 1.2.1 from its metal fix, and both
# levels of 2.0 at 833 ps. Release 2.1 then lays both levels out anew from its own sources and runs their whole
# sign-off, the tile first, since the top's run needs the tile's pass on the same GDS, and then the project's
# own checks on them. A release run gives every run the release bars: make signoff SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=
SIGNOFF_1_2_1_STEPS := check-release-1.0.1 check-release-1.1 check-release-1.2 signoff-fie_tile-spares \
  check-fie_tile-spares-routed scan-flush-fie_tile-spares signoff-mocoa_fie-metal check-release-1.2.1 \
  flat-timing-mocoa_fie-metal scan-flush-mocoa_fie-metal check-spares-metal check-clock-metal check-ir-sum-metal \
  ir-sram-estimate-metal check-slvt-metal check-reset-x-metal sticky-benches metal-mocoa_fie \
  metal-spare-timing-mocoa_fie
SIGNOFF_2_0_STEPS := signoff-fie_tile-2.0 signoff-mocoa_fie-2.0 flat-timing-2.0 scan-flush-2.0 check-spares-2.0 \
  check-clock-2.0 check-ir-sum-2.0 ir-sram-estimate-2.0 check-slvt-2.0 check-lef-pins-2.0 check-reset-x-2.0 \
  grade-benches
SIGNOFF_2_1_STEPS := signoff-fie_tile-2.1 check-fie_tile-routed-2.1 signoff-mocoa_fie-2.1 $(POWER_CHECK_STEPS) \
  check-reset-x-2.1 power-benches power-units steady-power-compare
SIGNOFF_STEPS := check-release-1.0.1 check-release-1.1 check-release-1.2 check-release-1.2.1 check-release-2.0 \
  $(SIGNOFF_2_1_STEPS)

# Logic power over whole steady regions of the workload, on the routed layouts of 1.2.1, 2.0 and 2.1, each
# with its fault case (flow/power_window.mk, under build/power_window)
steady-power-1.2.1: $(SPARES_TILE)/final.def $(SPARES_TILE_NETLIST) $(SPARES_TILE_SPEF) $(METAL_TOP)/final.def \
  $(METAL_TOP)/final.v $(METAL_TOP)/final.spef $(METAL_BUILD)/design.json
	@$(MAKE) --no-print-directory -f flow/power_window.mk power-window-1.2.1

steady-power-2.0: views-fie_tile-2.0 views-mocoa_fie-2.0 $(GRADE_BUILD)/design.json
	@$(MAKE) --no-print-directory -f flow/power_window.mk power-window-2.0

steady-power-2.1: views-fie_tile-2.1 views-mocoa_fie-2.1 $(POWER_BUILD)/design.json
	@$(MAKE) --no-print-directory -f flow/power_window.mk power-window-2.1

# 2.1 may take no more than 1.2.1 over the steady window. Fault case: 2.0, which takes more.
steady-power-compare: steady-power-1.2.1 steady-power-2.0 steady-power-2.1
	python3 scripts/power_window.py compare build/power_window/2.1 build/power_window/1.2.1
	@! python3 scripts/power_window.py compare build/power_window/2.0 build/power_window/1.2.1 \
	  || { echo "steady-power-compare: 2.0 passed against 1.2.1"; exit 1; }
	@echo "steady-power-compare: 2.0 against 1.2.1 failed as it must"

.PHONY: steady-power-1.2.1 steady-power-2.0 steady-power-2.1 steady-power-compare

# Sign-off of release 1.2 as it was run for that release
SIGNOFF_1_2_STEPS := check-release-1.0.1 check-release-1.1 signoff-fie_tile-spares check-fie_tile-spares-routed \
  scan-flush-fie_tile-spares signoff-mocoa_fie-spares flat-timing-mocoa_fie-spares scan-flush-mocoa_fie-spares \
  check-spares check-clock-spares check-ir-sum-spares ir-sram-estimate-spares check-slvt-spares check-reset-x-spares \
  holes-benches

signoff-1.2:
	$(call run_steps,$(SIGNOFF_1_2_STEPS))

# Sign-off of release 1.1 as it was run for that release, on the ECO'd top
SIGNOFF_1_1_STEPS := signoff-fie_tile equivalence-fie_tile-routed check-fie_tile-routed scan-flush-fie_tile-routed \
  check-release-1.0.1 signoff-mocoa_fie-eco flat-timing-mocoa_fie-eco scan-flush-mocoa_fie-eco check-clock-eco \
  check-ir-sum-eco ir-sram-estimate-eco check-slvt-eco check-reset-x-eco

signoff-1.1:
	$(call run_steps,$(SIGNOFF_1_1_STEPS))

# Sign-off of release 1.0.1 as it was run for that release, on the released top
SIGNOFF_1_0_1_STEPS := signoff-fie_tile equivalence-fie_tile-routed check-fie_tile-routed scan-flush-fie_tile-routed \
  signoff-mocoa_fie flat-timing-mocoa_fie scan-flush-mocoa_fie-routed check-clock check-ir-sum ir-sram-estimate check-slvt \
  check-reset-x

signoff-1.0.1:
	$(call run_steps,$(SIGNOFF_1_0_1_STEPS))

signoff:
	$(call run_steps,$(SIGNOFF_STEPS))

# Release 2.1 alone, on the releases' build
signoff-2.1:
	$(call run_steps,$(SIGNOFF_2_1_STEPS))

# Speed grade 2.0 alone, on the releases' build
signoff-2.0:
	$(call run_steps,$(SIGNOFF_2_0_STEPS))

# Sign-off of release 1.2.1 as it was run for that release
signoff-1.2.1:
	$(call run_steps,$(SIGNOFF_1_2_1_STEPS))

.PHONY: synth-mocoa_fie early-mocoa_fie ci ci-lane signoff signoff-2.1 signoff-2.0 signoff-1.0.1 signoff-1.1 \
  signoff-1.2 signoff-1.2.1
