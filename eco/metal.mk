# Release 1.2.1: STATUS.RD_ERR and WR_ERR held until software clears them, as a metal-only ECO on the routed top
# of release 1.2. The tile of 1.2 is used as it is. The patches of 1.1, 1.2 and 1.2.1 apply to a copy of the
# released sources in the build, whose synthesis is the reference of sign-off's equivalence check.

METAL_BUILD := build/r121
METAL_TREE := $(METAL_BUILD)/tree
METAL_PATCHES := $(SPARES_PATCHES) eco/sticky.patch
METAL_PLAN := eco/metal_plan.json
METAL_REVISION := 0x010201
METAL_TOP := $(METAL_BUILD)/mocoa_fie
METAL_ROUTE := $(METAL_TOP)/route
METAL_SYNTH := $(METAL_BUILD)/synth
METAL_CHECKS := $(METAL_BUILD)/checks
METAL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(SPARES_LEFS)

# Patched tree
$(METAL_BUILD)/tree.stamp: FORCE $(METAL_PATCHES) $(ECO_SOURCES) eco/design_json.py
	$(content_stamp)

$(METAL_BUILD)/design.json: $(METAL_BUILD)/tree.stamp
	@rm -rf $(METAL_TREE)
	@mkdir -p $(METAL_TREE)
	@cp -r rtl tb model tests design.json $(METAL_TREE)/
	@for patch in $(METAL_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(METAL_TREE) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(METAL_TREE) $@

metal-tree: $(METAL_BUILD)/design.json

metal_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(METAL_BUILD)/design.json)

# Synthesis of the patched RTL on the tile's view of 1.2, with fie_revision a black box and ties in its place
$(METAL_SYNTH)/synth.stamp: FORCE $(METAL_BUILD)/design.json $(METAL_PATCHES) $(MOCOA_FIE_RTL) tools/synth.tcl \
  constraints/mocoa_fie.func.sdc $(SPARES_TILE_LIB)
	$(content_stamp)

$(METAL_SYNTH)/mocoa_fie.v: $(METAL_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile blackbox=fie_revision macro_lib=$(SPARES_TILE_LIB) \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(metal_rtl))

$(METAL_SYNTH)/mocoa_fie_ties.v: $(METAL_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py ties $< $@ $(METAL_REVISION)

# The fix: the plan's pin moves on the routed top of 1.2, then a scratch copy in which only the changed nets are
# to be routed and every other net is held as fixed shapes, routed by the router, checked for violations on the
# fix's nets and spliced into the start's DEF. The plan and scratch steps run in OpenROAD's Python.
METAL_ROUTE_ENV := ECO_PLAN=$(METAL_PLAN) ECO_LEFS="$(METAL_LEFS)" ECO_OUT=$(METAL_ROUTE)
metal_route_layers = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["route_layers"]))' \
  $(METAL_PLAN))

$(METAL_ROUTE)/route.stamp: FORCE $(SPARES_TOP)/final.def $(METAL_PLAN) eco/metal_route.py eco/metal_edit.py \
  eco/metal_route.tcl eco/route_violations.py eco/metal_splice.py eco/defnets.py $(SPARES_TILE_LEF)
	$(content_stamp)

$(METAL_TOP)/final.def: $(METAL_ROUTE)/route.stamp
	@mkdir -p $(METAL_ROUTE) $(METAL_TOP)/logs
	@echo "r121 mocoa_fie plan"
	@$(METAL_ROUTE_ENV) ECO_STEP=plan ECO_DEF=$(SPARES_TOP)/final.def taskset -c $(MOCOA_FIE_CPUS) \
	  $(OPENROAD) -python -no_splash -exit eco/metal_route.py > $(METAL_TOP)/logs/plan.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/logs/plan.log; exit 1; }
	@grep '^metal' $(METAL_TOP)/logs/plan.log
	set -o pipefail; python3 eco/metal_edit.py $(SPARES_TOP)/final.def $(METAL_ROUTE)/edits.json $(METAL_PLAN) \
	  $(METAL_ROUTE)/edited.def | tee $(METAL_TOP)/logs/edit.log
	@$(METAL_ROUTE_ENV) ECO_STEP=scratch ECO_DEF=$(METAL_ROUTE)/edited.def taskset -c $(MOCOA_FIE_CPUS) \
	  $(OPENROAD) -python -no_splash -exit eco/metal_route.py > $(METAL_TOP)/logs/scratch.log 2>&1 \
	  || { tail -20 $(METAL_TOP)/logs/scratch.log; exit 1; }
	@grep '^metal' $(METAL_TOP)/logs/scratch.log
	$(call spares_stage,$(METAL_TOP),route,ECO_OUT=$(METAL_ROUTE) ECO_ROUTE_LAYERS="$(metal_route_layers)" \
	  FIE_TILE_LEF=$(SPARES_TILE_LEF),eco/metal_route.tcl)
	python3 eco/route_violations.py $(METAL_ROUTE)/route_drc.rpt $(METAL_ROUTE)/route_nets.txt \
	  $(METAL_ROUTE)/landings.json | tee $(METAL_TOP)/logs/violations.log | grep -v '^route violation' ; \
	  test $${PIPESTATUS[0]} -eq 0 || { grep '^route violation' $(METAL_TOP)/logs/violations.log | head; exit 1; }
	set -o pipefail; python3 eco/metal_splice.py $(METAL_ROUTE)/edited.def $(METAL_ROUTE)/scratch_routed.def \
	  $(METAL_ROUTE)/edits.json $@ | tee $(METAL_TOP)/logs/splice.log

# Database, netlist, parasitics, timing before any repair and the router's rule check
$(METAL_TOP)/finish.stamp: FORCE $(METAL_TOP)/final.def eco/metal_finish.tcl $(MOCOA_FIE_COMMON)
	$(content_stamp)

$(METAL_TOP)/final.odb $(METAL_TOP)/final.v $(METAL_TOP)/final.spef &: $(METAL_TOP)/finish.stamp
	$(call spares_stage,$(METAL_TOP),finish,ECO_SDC=constraints/mocoa_fie.func.sdc FIE_TILE_LEF=$(SPARES_TILE_LEF) \
	  FIE_TILE_LIB=$(SPARES_TILE_LIB),eco/metal_finish.tcl)
	@grep '^metal' $(METAL_TOP)/logs/finish.log

# Views and reports of the top of 1.2.1, by the released top's scripts on its folder
METAL_TOP_OUTPUTS := $(METAL_TOP)/mocoa_fie.gds $(METAL_TOP)/reports/routed.png \
  $(METAL_TOP)/reports/final_timing.txt $(METAL_TOP)/reports/clock_final.txt \
  $(METAL_TOP)/reports/metal_spare_timing.txt $(addprefix $(METAL_TOP)/views/, \
  mocoa_fie.lef mocoa_fie_slow.lib mocoa_fie_typical.lib mocoa_fie_fast.lib)

$(METAL_TOP_OUTPUTS): private MOCOA_FIE_BUILD := $(METAL_TOP)
$(METAL_TOP_OUTPUTS): private MOCOA_FIE_LOGS := $(METAL_TOP)/logs
$(METAL_TOP_OUTPUTS): private MOCOA_FIE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  MOCOA_FIE_RESULTS=$(METAL_TOP) MOCOA_FIE_REPORTS=$(METAL_TOP)/reports \
  MOCOA_FIE_NETLIST=$(METAL_SYNTH)/mocoa_fie_ties.v MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc \
  MOCOA_FIE_DENSITY=$(MOCOA_FIE_DENSITY) FIE_TILE_LEF=$(SPARES_TILE_LEF) FIE_TILE_LIB=$(SPARES_TILE_LIB) THREADS=4

$(METAL_TOP)/mocoa_fie.gds: $(METAL_TOP)/final.def $(SPARES_TILE_GDS) $(SPARES_TILE_LEF) $(MOCOA_FIE_FLOW)/stream.py
	$(call mocoa_fie_stage,gds,klayout -zz -r $(MOCOA_FIE_FLOW)/stream.py -rd def=$< -rd gds=$@ \
	  -rd tile_lef=$(SPARES_TILE_LEF) -rd tile_gds=$(SPARES_TILE_GDS))
	@grep '^stream' $(METAL_TOP)/logs/gds.log

$(METAL_TOP)/reports/routed.png: $(METAL_TOP)/final.def $(MOCOA_FIE_FLOW)/picture.tcl
	$(call mocoa_fie_stage,picture_routed,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  MOCOA_FIE_PICTURE_DEF=final.def $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/picture.tcl)

$(METAL_TOP)/reports/final_timing.txt: $(METAL_TOP)/final.odb $(MOCOA_FIE_FLOW)/final_report.tcl \
  constraints/mocoa_fie.func.sdc constraints/mocoa_fie.shift.sdc
	$(call mocoa_fie_stage,final_func,env MOCOA_FIE_MODE=func $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	$(call mocoa_fie_stage,final_shift,env MOCOA_FIE_MODE=shift $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	@set -o pipefail; grep -h '^final' $(METAL_TOP)/logs/final_func.log $(METAL_TOP)/logs/final_shift.log | tee $@

$(METAL_TOP)/reports/clock_final.txt: $(METAL_TOP)/final.odb $(MOCOA_FIE_FLOW)/clock_report.tcl $(MOCOA_FIE_CLOCK)
	$(call mocoa_fie_clock_report,final.odb,MOCOA_FIE_SPEF=$(METAL_TOP)/final.spef)

METAL_TOP_VIEWS := $(addprefix $(METAL_TOP)/views/,mocoa_fie.lef mocoa_fie_slow.lib mocoa_fie_typical.lib \
  mocoa_fie_fast.lib)

$(METAL_TOP_VIEWS) &: $(METAL_TOP)/final.odb $(METAL_TOP)/final.spef $(MOCOA_FIE_FLOW)/views.tcl \
  $(MOCOA_FIE_COMMON) $(SPARES_TILE_VIEWS)
	@mkdir -p $(METAL_TOP)/views
	grep -v '^set_driving_cell' constraints/mocoa_fie.func.sdc > $(METAL_TOP)/views/mocoa_fie.views.sdc
	$(call mocoa_fie_stage,views_slow,env VIEWS_CORNER=slow $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_typical,env VIEWS_CORNER=typical $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_fast,env VIEWS_CORNER=fast $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)

# Map of the spares with the used ones marked, and the masks that the fix changed
$(METAL_TOP)/reports/spares.png: $(METAL_TOP)/final.def eco/cell_map.py $(METAL_PLAN) $(SPARES_TILE_LEF)
	@mkdir -p $(@D)
	grep -oE '^ *- (spare_c[0-9]+_[a-z0-9]+_[0-9]+|u_revision[^ ]*) ' $< | awk '{print $$2}' > $(METAL_TOP)/reports/spares.txt
	python3 eco/cell_map.py $< $(METAL_TOP)/reports/spares.txt $@ $(SPARES_TILE_LEF) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
	  --used $(METAL_PLAN)

# The masks are checked against the plan's layers, and against M2 to M4 alone as a fault case that must fail
$(METAL_TOP)/reports/masks.txt: $(METAL_TOP)/final.def $(SPARES_TOP)/final.def eco/mask_diff.py eco/defnets.py \
  $(METAL_PLAN)
	python3 eco/mask_diff.py $(SPARES_TOP)/final.def $< $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(METAL_PLAN) > $@.new || { cat $@.new; exit 1; }
	@python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["route_layers"] = ["M2", "M3", "M4"]; \
	  json.dump(plan, open(sys.argv[2], "w"))' $(METAL_PLAN) $(METAL_TOP)/reports/masks_fault_plan.json
	@! python3 eco/mask_diff.py $(SPARES_TOP)/final.def $< $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(METAL_TOP)/reports/masks_fault_plan.json > $(METAL_TOP)/reports/masks_fault.log
	@grep 'MASKS FAIL' $(METAL_TOP)/reports/masks_fault.log
	@mv $@.new $@
	@cat $@

# The router's rule check on the start and on the fix, which may add no violation of any kind
$(METAL_CHECKS)/drc_start.rpt: $(SPARES_TOP)/final.def eco/metal_drc.tcl
	@mkdir -p $(@D)
	DRC_DEF=$< DRC_OUT=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FIE_TILE_LEF=$(SPARES_TILE_LEF) THREADS=4 \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) eco/metal_drc.tcl > $(METAL_CHECKS)/drc_start.log 2>&1 \
	  || { tail -20 $(METAL_CHECKS)/drc_start.log; exit 1; }
	@test -f $@ || touch $@

$(METAL_CHECKS)/drc_final.rpt: $(METAL_TOP)/final.def eco/metal_drc.tcl
	@mkdir -p $(@D)
	DRC_DEF=$< DRC_OUT=$@ PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FIE_TILE_LEF=$(SPARES_TILE_LEF) THREADS=4 \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) eco/metal_drc.tcl > $(METAL_CHECKS)/drc_final.log 2>&1 \
	  || { tail -20 $(METAL_CHECKS)/drc_final.log; exit 1; }
	@test -f $@ || touch $@

# The fault cases: the short between REVISION bit 0's nets that an early trial of the fix made, and a router
# report with a tap's own landing, a violation among held nets and one on the fix's tie, which must fail
check-drc-metal: $(METAL_CHECKS)/drc_start.rpt $(METAL_CHECKS)/drc_final.rpt eco/drc_compare.py
	set -o pipefail; python3 eco/drc_compare.py $(METAL_CHECKS)/drc_start.rpt $(METAL_CHECKS)/drc_final.rpt | tail -n 4
	@! python3 eco/drc_compare.py tests/cases/drc_faults/start.rpt tests/cases/drc_faults/final.rpt \
	  > $(METAL_CHECKS)/drc_fault.log
	@grep 'DRC FAIL' $(METAL_CHECKS)/drc_fault.log
	@! python3 eco/route_violations.py $(addprefix tests/cases/route_faults/,route_drc.rpt route_nets.txt landings.json) \
	  > $(METAL_CHECKS)/route_fault.log
	@grep 'ROUTE FAIL' $(METAL_CHECKS)/route_fault.log

.PHONY: check-drc-metal

# The fix's nets around the used spares, by layer
$(METAL_TOP)/reports/metal_map.png: $(METAL_TOP)/final.def eco/metal_map.py $(METAL_PLAN)
	python3 eco/metal_map.py $< $(METAL_ROUTE)/edits.json $(METAL_PLAN) $@ \
	  $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

metal-mocoa_fie: check-drc-metal $(METAL_TOP)/reports/metal_map.png $(METAL_TOP)/mocoa_fie.gds $(METAL_TOP)/reports/routed.png $(METAL_TOP)/reports/final_timing.txt \
  $(METAL_TOP)/reports/clock_final.txt $(METAL_TOP)/reports/spares.png $(METAL_TOP)/reports/masks.txt

signoff-mocoa_fie-metal: $(METAL_TOP)/mocoa_fie.gds $(METAL_TOP)/final.def $(METAL_SYNTH)/mocoa_fie_ties.v \
  $(METAL_BUILD)/design.json
	@mkdir -p build/signoff
	taskset -c $(MOCOA_FIE_CPUS) signoff run signoff/mocoa_fie-metal.toml $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/signoff/mocoa_fie-metal.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 build/signoff/mocoa_fie-metal.log | grep -q '^SIGNOFF PASS'

# Sources, bench, coverage and mutants of the patched design of 1.2.1
bench-mocoa_fie-metal: $(METAL_BUILD)/design.json
	signoff run signoff/mocoa_fie-metal.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mocoa_fie-metal.bench

.PHONY: metal-tree metal-mocoa_fie signoff-mocoa_fie-metal bench-mocoa_fie-metal

# Own checks of 1.2.1
# Spares with the fix's ones counted as used and its flops as registers; the fault cases of 1.2 stay on 1.2
check-spares-metal: $(METAL_TOP)/final.def scripts/check_spares.py $(METAL_PLAN)
	@mkdir -p $(METAL_CHECKS)
	set -o pipefail; python3 scripts/check_spares.py --level mocoa_fie --plan $(SPARES_PLAN) --def $(METAL_TOP)/final.def \
	  --revision $(METAL_REVISION) --fix $(METAL_PLAN) --lef $(SPARES_LEFS) | tee $(METAL_CHECKS)/spares.log
	@! python3 scripts/check_spares.py --level mocoa_fie --plan $(SPARES_PLAN) --def $(METAL_TOP)/final.def \
	  --revision $(SPARES_REVISION) --fix $(METAL_PLAN) --lef $(SPARES_LEFS) > $(METAL_CHECKS)/spares_fault.log
	@grep -m 1 'FAIL revision' $(METAL_CHECKS)/spares_fault.log \
	  || { echo "fault case: the REVISION of 1.2 passed on the top of 1.2.1"; exit 1; }

# Scan flush of the top of 1.2.1 through the tile of 1.2
METAL_FLUSH_TOP := $(METAL_CHECKS)/mocoa_fie_flush

$(METAL_FLUSH_TOP)/netlist.v $(METAL_FLUSH_TOP)/chains.txt &: $(METAL_TOP)/final.def $(SPARES_TILE_LEF) \
  $(SPARES_FLUSH_TILE)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(METAL_FLUSH_TOP),,$(SPARES_FLUSH_TOP_ENV))

$(METAL_FLUSH_TOP)/fault/netlist.v: $(METAL_TOP)/final.def $(SPARES_TILE_LEF) $(SPARES_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(METAL_FLUSH_TOP)/fault,$(SCAN_FLUSH_TOP_CASE),$(SPARES_FLUSH_TOP_ENV))

# Fault case of the trace: config_q[28] takes its scan input from config_q[82] again and the first new flop's
# scan input is left open, which leaves the fix's two flops, clocked registers now, off every chain
$(METAL_FLUSH_TOP)/unchained/trace.log: $(METAL_TOP)/final.def $(SPARES_TILE_LEF) $(SPARES_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl
	@mkdir -p $(@D)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); pin = " ( u_apb_regs.config_q\\[28\\]$$_DFFE_PP_ SI )"; \
	  spare = " ( spare_c14_flop_1 SI )"; assert text.count(pin) == 1 and text.count(spare) == 1; \
	  text = text.replace(pin, "").replace(spare, ""); \
	  text = re.sub(r"^(    - _00115_ )", lambda m: m.group(1) + pin[1:] + " ", text, count=1, flags=re.M); \
	  open(sys.argv[2], "w").write(text)' $< $(@D)/final.def
	@! SCAN_FLUSH_LEVEL=mocoa_fie SCAN_FLUSH_DEF=$(@D)/final.def SCAN_FLUSH_OUT=$(@D) $(SPARES_FLUSH_TOP_ENV) \
	  $(CHECKS_PIN) $(OPENROAD) -no_splash -exit scripts/scan_flush_netlist.tcl > $@.new 2>&1
	@grep -q '2 scan flops on no chain' $@.new || { tail -5 $@.new; echo "fault case: the unchained flops passed"; exit 1; }
	@mv $@.new $@

scan-flush-mocoa_fie-metal: $(SCAN_FLUSH_CELLS) $(SPARES_FLUSH_TILE)/netlist.v $(METAL_FLUSH_TOP)/netlist.v \
  $(METAL_FLUSH_TOP)/fault/netlist.v $(METAL_FLUSH_TOP)/unchained/trace.log
	$(call check_run,mocoa_fie of 1.2.1 flush,$(METAL_FLUSH_TOP)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SPARES_FLUSH_TILE)/netlist.v $(METAL_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(METAL_FLUSH_TOP)/chains.txt))
	@grep -E '^chain' $(METAL_FLUSH_TOP)/flush.log
	$(call check_run,mocoa_fie of 1.2.1 flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(METAL_FLUSH_TOP)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SPARES_FLUSH_TILE)/netlist.v $(METAL_FLUSH_TOP)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(METAL_FLUSH_TOP)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(METAL_FLUSH_TOP)/fault/flush.log

# Flat timing of the top of 1.2.1 with every tile's netlist and parasitics, each mode and corner in a session of
# its own, and the hold-cell fault case
METAL_FLAT := $(METAL_TOP)/flat
METAL_TOP_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(METAL_TOP) \
  MOCOA_FIE_REPORTS=$(METAL_TOP)/reports MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc \
  FIE_TILE_LEF=$(SPARES_TILE_LEF) FIE_TILE_LIB=$(SPARES_TILE_LIB) THREADS=4

define metal_flat_timing
	$(METAL_TOP_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(METAL_TOP)/final.spef FLAT_TILE_NETLIST=$(SPARES_TILE_NETLIST) FLAT_TILE_SPEF=$(SPARES_TILE_SPEF) \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

flat-timing-mocoa_fie-metal: $(METAL_TOP)/final.odb $(METAL_TOP)/final.spef $(SPARES_TILE_SPEF) \
  $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(METAL_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call metal_flat_timing,$$mode,$$corner,$(METAL_FLAT),$(METAL_TOP)/final.v) \
	      > $(METAL_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(METAL_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(METAL_TOP)/final.v \
	  > $(METAL_FLAT)/fault/no_hold_cells.v
	@! $(call metal_flat_timing,func,fast,$(METAL_FLAT)/fault,$(METAL_FLAT)/fault/no_hold_cells.v) \
	  > $(METAL_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(METAL_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@echo "flat timing: every mode and corner met; the fault case failed as it must"

# Clock, summed IR drop, SRAM IR estimate and SLVT targets on the tile of 1.2 and the top of 1.2.1
check-clock-metal: $(SPARES_TILE)/reports/clock.txt $(METAL_TOP)/reports/clock_final.txt scripts/check_clock.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,clock,tclsh scripts/check_clock.tcl $(SPARES_TILE)/reports/clock.txt \
	  $(METAL_TOP)/reports/clock_final.txt, \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt)

check-ir-sum-metal: scripts/check_ir_sum.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,ir_sum,tclsh scripts/check_ir_sum.tcl build/signoff/fie_tile-spares/report.json \
	  build/signoff/mocoa_fie-metal/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)

ir-sram-estimate-metal: scripts/ir_sram_estimate.tcl
	@mkdir -p $(METAL_CHECKS)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=build/signoff/mocoa_fie-metal IR_BLOCK_RUNS=build/signoff/fie_tile-spares \
	  IR_CONFIG=signoff/mocoa_fie-metal.toml IR_OUT=$(METAL_CHECKS)/ir_estimate \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/ir_sram_estimate.tcl \
	  > $(METAL_CHECKS)/ir_estimate/$$rail.log 2>&1 || { tail -20 $(METAL_CHECKS)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(METAL_CHECKS)/ir_estimate/$$rail.log; \
	done

check-slvt-metal: $(SPARES_TILE_NETLIST) $(METAL_TOP)/final.v scripts/check_slvt.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,slvt,tclsh scripts/check_slvt.tcl $(SPARES_TILE_NETLIST) $(METAL_TOP)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

# Four-state reset check of the RTL of 1.2.1, which reads STATUS, HOLES and REVISION after both resets; the
# fault case takes the held flags' reset away
check-reset-x-metal: $(METAL_BUILD)/design.json
	$(call check_run,reset check of 1.2.1,$(METAL_CHECKS)/reset_x/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(metal_rtl) $(addprefix $(METAL_TREE)/,$(RESET_X_MODELS)) \
	  $(METAL_TREE)/tb/reset_x_tb.sv))
	@rm -rf $(METAL_CHECKS)/reset_x/fault
	@mkdir -p $(METAL_CHECKS)/reset_x/fault
	@cp -r $(METAL_TREE)/rtl $(METAL_CHECKS)/reset_x/fault/
	@patch -s -p1 --fuzz=0 -d $(METAL_CHECKS)/reset_x/fault < tests/cases/reset_x_status.patch
	$(call check_run,reset check of 1.2.1 on reset_x_status.patch,$(METAL_CHECKS)/reset_x/fault.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(METAL_BUILD)/design.json $(METAL_TREE)/rtl $(METAL_CHECKS)/reset_x/fault/rtl) \
	  $(addprefix $(METAL_TREE)/,$(RESET_X_MODELS)) $(METAL_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'STATUS reads' $(METAL_CHECKS)/reset_x/fault.log

# The bench's errors run on RTL faults of the held flags: each must end in BENCH FAIL (the simulator's status
# does not tell), with the message that shows its fault
STICKY_FAULTS := sticky_not_held sticky_clear_any_write sticky_clear_wins sticky_clear_ignored
sticky_fault_sign_sticky_not_held := read error after the next start
sticky_fault_sign_sticky_clear_any_write := read error after a write of 0
sticky_fault_sign_sticky_clear_wins := error lost to a clear
sticky_fault_sign_sticky_clear_ignored := reads 1 in the next access, expected 0

metal_bench = $(call check_simulate,mocoa_fie_tb,$$(sed 's|^|$(1)/|' $(METAL_TREE)/tb/mocoa_fie_tb.f) \
  +test=errors +cases=$(METAL_TREE)/tests/cases/)

$(addprefix sticky-fault-,$(STICKY_FAULTS)): sticky-fault-%: $(METAL_BUILD)/design.json
	@rm -rf $(METAL_CHECKS)/sticky/$*
	@mkdir -p $(METAL_CHECKS)/sticky/$*
	@cp -r $(METAL_TREE)/rtl $(METAL_TREE)/tb $(METAL_CHECKS)/sticky/$*/
	@patch -s -p1 --fuzz=0 -d $(METAL_CHECKS)/sticky/$* < tests/cases/$*.patch
	@$(CHECKS_PIN) $(call metal_bench,$(METAL_CHECKS)/sticky/$*) > $(METAL_CHECKS)/sticky/$*.log 2>&1; \
	  test "$$(tail -n 1 $(METAL_CHECKS)/sticky/$*.log)" = "BENCH FAIL" \
	  || { tail -n 20 $(METAL_CHECKS)/sticky/$*.log; echo "errors run on $*.patch: no BENCH FAIL"; exit 1; }
	@grep -F -m 1 '$(sticky_fault_sign_$*)' $(METAL_CHECKS)/sticky/$*.log \
	  || { echo "$*.patch: the bench failed, but not on its fault"; exit 1; }
	@echo "errors run on $*.patch: BENCH FAIL as it must"

sticky-errors: $(METAL_BUILD)/design.json
	$(call check_run,errors run of 1.2.1,$(METAL_CHECKS)/sticky/errors.log,BENCH,pass,$(call metal_bench,$(METAL_TREE)))
	@grep -E 'clears that met' $(METAL_CHECKS)/sticky/errors.log

sticky-benches: sticky-errors $(addprefix sticky-fault-,$(STICKY_FAULTS))

.PHONY: check-spares-metal scan-flush-mocoa_fie-metal flat-timing-mocoa_fie-metal check-clock-metal \
  check-ir-sum-metal ir-sram-estimate-metal check-slvt-metal check-reset-x-metal \
  $(addprefix sticky-fault-,$(STICKY_FAULTS)) sticky-errors sticky-benches

# Release 1.2 rebuilt unchanged: both levels' layouts must equal the release's, whose sums the file holds (from
# the clean run of release 1.2)
RELEASE_1_2_SUMS := eco/release-1.2.sha256

check-release-1.2: $(SPARES_TILE)/final.def $(SPARES_TOP)/final.def $(RELEASE_1_2_SUMS)
	sha256sum --check --strict $(RELEASE_1_2_SUMS)
	@mkdir -p $(METAL_CHECKS)/release
	@{ cat $(SPARES_TOP)/final.def; echo "# changed"; } > $(METAL_CHECKS)/release/final.def
	@sed 's|$(SPARES_TOP)/final.def|$(METAL_CHECKS)/release/final.def|' $(RELEASE_1_2_SUMS) \
	  > $(METAL_CHECKS)/release/sums
	@! sha256sum --check --strict $(METAL_CHECKS)/release/sums > $(METAL_CHECKS)/release/fault.log 2>&1 \
	  || { echo "fault case: a changed DEF passed"; exit 1; }
	@grep 'FAILED$$' $(METAL_CHECKS)/release/fault.log

.PHONY: check-release-1.2

# Timing through the fix's spares on the stage's parasitics (a report for the run record, not a check)
$(METAL_TOP)/reports/metal_spare_timing.txt: $(METAL_TOP)/final.odb $(METAL_TOP)/final.spef eco/metal_spare_timing.tcl \
  eco/metal_plan.json constraints/mocoa_fie.func.sdc
	$(call mocoa_fie_stage,spare_timing,env METAL_PLAN=eco/metal_plan.json $(ROUTER_RUN) eco/metal_spare_timing.tcl)
	@set -o pipefail; grep -h '^metal spare timing' $(METAL_TOP)/logs/spare_timing.log | tee $@

metal-spare-timing-mocoa_fie: $(METAL_TOP)/reports/metal_spare_timing.txt
.PHONY: metal-spare-timing-mocoa_fie
