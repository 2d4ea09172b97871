# Release 1.1: the HOLES register, as a functional ECO on the routed top of release 1.0.1
# The patch applies to a copy of the released sources in the build. Its synthesis is the ECO's netlist,
# which the ECO stage brings into the released routed top. The released sources and stages are not touched.

ECO_BUILD := build/eco
ECO_TREE := $(ECO_BUILD)/tree
ECO_PATCH := eco/holes.patch
ECO_LAYOUT := $(ECO_BUILD)/mocoa_fie
ECO_SYNTH := $(ECO_BUILD)/synth
ECO_SOURCES := $(sort $(shell find rtl tb model tests -type f)) design.json

# Patched tree
$(ECO_BUILD)/tree.stamp: FORCE $(ECO_PATCH) $(ECO_SOURCES) eco/design_json.py
	$(content_stamp)

$(ECO_BUILD)/design.json: $(ECO_BUILD)/tree.stamp
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE)
	@cp -r rtl tb model tests design.json $(ECO_TREE)/
	patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_TREE) < $(ECO_PATCH)
	python3 eco/design_json.py $(ECO_TREE) $@

eco-tree: $(ECO_BUILD)/design.json

# Synthesis of the patched top, as for the released one
eco_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_BUILD)/design.json)

# The patched RTL is known by the patch and the released RTL that it applies to.
$(ECO_SYNTH)/synth.stamp: FORCE $(ECO_BUILD)/design.json $(ECO_PATCH) $(MOCOA_FIE_RTL) tools/synth.tcl \
  constraints/mocoa_fie.func.sdc $(FIE_TILE_LIB)
	$(content_stamp)

$(ECO_SYNTH)/mocoa_fie.v: $(ECO_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile macro_lib=$(FIE_TILE_LIB) \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(eco_rtl))

# ECO stages on the released routed top
# Each stage runs on the top's pinned cores and keeps its log and time under the ECO's folder.
ECO_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_RESULTS=$(ECO_LAYOUT) ECO_REPORTS=$(ECO_LAYOUT)/reports \
  ECO_START_DB=$(MOCOA_FIE_BUILD)/final.odb ECO_NETLIST=$(ECO_SYNTH)/mocoa_fie.v ECO_TARGET=$(ECO_LAYOUT)/target.v \
  ECO_SDC=constraints/mocoa_fie.func.sdc FIE_TILE_LEF=$(FIE_TILE_LEF) FIE_TILE_LIB=$(FIE_TILE_LIB) THREADS=4

define eco_stage
	@mkdir -p $(ECO_LAYOUT)/logs $(ECO_LAYOUT)/reports
	@echo "eco $(1)"
	@$(ECO_ENV) /usr/bin/time -f "$(1) %e s %M kB" -o $(ECO_LAYOUT)/logs/$(1).time \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(2) > $(ECO_LAYOUT)/logs/$(1).log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/logs/$(1).log; exit 1; }
	@cat $(ECO_LAYOUT)/logs/$(1).time
endef

$(ECO_LAYOUT)/scan_view.stamp: FORCE $(MOCOA_FIE_BUILD)/final.def eco/scan_view.tcl
	$(content_stamp)

$(ECO_LAYOUT)/scan_view.tcl: $(ECO_LAYOUT)/scan_view.stamp
	$(call eco_stage,scan_view,eco/scan_view.tcl)

$(ECO_LAYOUT)/target.stamp: FORCE $(ECO_LAYOUT)/scan_view.tcl $(ECO_SYNTH)/mocoa_fie.v eco/target.tcl $(FIE_TILE_LEF)
	$(content_stamp)

$(ECO_LAYOUT)/target.v: $(ECO_LAYOUT)/target.stamp
	$(call eco_stage,target,eco/target.tcl)
	@grep '^target' $(ECO_LAYOUT)/logs/target.log

$(ECO_LAYOUT)/eco.stamp: FORCE $(ECO_LAYOUT)/target.v $(MOCOA_FIE_BUILD)/final.def eco/eco.tcl tools/eco_hooks.tcl \
  $(MOCOA_FIE_COMMON) $(FIE_TILE_LIB)
	$(content_stamp)

$(ECO_LAYOUT)/eco_routed.odb: $(ECO_LAYOUT)/eco.stamp
	$(call eco_stage,eco,eco/eco.tcl)
	@grep '^eco' $(ECO_LAYOUT)/logs/eco.log

$(ECO_LAYOUT)/finish.stamp: FORCE $(ECO_LAYOUT)/eco_routed.odb eco/finish.tcl tools/eco_hooks.tcl $(MOCOA_FIE_COMMON)
	$(content_stamp)

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef &: $(ECO_LAYOUT)/finish.stamp
	$(call eco_stage,finish,eco/finish.tcl)
	@grep '^eco' $(ECO_LAYOUT)/logs/finish.log

# Views and reports of the ECO'd top, by the released top's scripts on the ECO's folder
# The settings are private, so that a released stage that runs as a prerequisite keeps its own.
ECO_TOP_OUTPUTS := $(ECO_LAYOUT)/mocoa_fie.gds $(ECO_LAYOUT)/reports/routed.png $(ECO_LAYOUT)/reports/final_timing.txt \
  $(ECO_LAYOUT)/reports/clock_final.txt $(addprefix $(ECO_LAYOUT)/views/,mocoa_fie.lef mocoa_fie_slow.lib \
  mocoa_fie_typical.lib mocoa_fie_fast.lib)

$(ECO_TOP_OUTPUTS): private MOCOA_FIE_BUILD := $(ECO_LAYOUT)
$(ECO_TOP_OUTPUTS): private MOCOA_FIE_LOGS := $(ECO_LAYOUT)/logs
$(ECO_TOP_OUTPUTS): private MOCOA_FIE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(ECO_LAYOUT) \
  MOCOA_FIE_REPORTS=$(ECO_LAYOUT)/reports MOCOA_FIE_NETLIST=$(ECO_SYNTH)/mocoa_fie.v \
  MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc MOCOA_FIE_DENSITY=$(MOCOA_FIE_DENSITY) FIE_TILE_LEF=$(FIE_TILE_LEF) \
  FIE_TILE_LIB=$(FIE_TILE_LIB) THREADS=4

$(ECO_LAYOUT)/mocoa_fie.gds: $(ECO_LAYOUT)/final.def $(FIE_TILE_GDS) $(FIE_TILE_LEF) $(MOCOA_FIE_FLOW)/stream.py
	$(call mocoa_fie_stage,gds,klayout -zz -r $(MOCOA_FIE_FLOW)/stream.py -rd def=$< -rd gds=$@ \
	  -rd tile_lef=$(FIE_TILE_LEF) -rd tile_gds=$(FIE_TILE_GDS))
	@grep '^stream' $(ECO_LAYOUT)/logs/gds.log

$(ECO_LAYOUT)/reports/routed.png: $(ECO_LAYOUT)/final.def $(MOCOA_FIE_FLOW)/picture.tcl
	$(call mocoa_fie_stage,picture_routed,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  MOCOA_FIE_PICTURE_DEF=final.def $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/picture.tcl)

$(ECO_LAYOUT)/reports/final_timing.txt: $(ECO_LAYOUT)/final.def $(MOCOA_FIE_FLOW)/final_report.tcl \
  constraints/mocoa_fie.func.sdc constraints/mocoa_fie.shift.sdc
	$(call mocoa_fie_stage,final_func,env MOCOA_FIE_MODE=func $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	$(call mocoa_fie_stage,final_shift,env MOCOA_FIE_MODE=shift $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	@grep -h '^final' $(ECO_LAYOUT)/logs/final_func.log $(ECO_LAYOUT)/logs/final_shift.log | tee $@

$(ECO_LAYOUT)/reports/clock_final.txt: $(ECO_LAYOUT)/final.def $(MOCOA_FIE_FLOW)/clock_report.tcl $(MOCOA_FIE_CLOCK)
	$(call mocoa_fie_clock_report,final.odb,MOCOA_FIE_SPEF=$(ECO_LAYOUT)/final.spef)

ECO_VIEWS := $(addprefix $(ECO_LAYOUT)/views/,mocoa_fie.lef mocoa_fie_slow.lib mocoa_fie_typical.lib mocoa_fie_fast.lib)

$(ECO_VIEWS) &: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef $(MOCOA_FIE_FLOW)/views.tcl $(MOCOA_FIE_COMMON) \
  $(FIE_TILE_LIB) $(FIE_TILE_TYPICAL_LIB) $(FIE_TILE_FAST_LIB)
	@mkdir -p $(ECO_LAYOUT)/views
	grep -v '^set_driving_cell' constraints/mocoa_fie.func.sdc > $(ECO_LAYOUT)/views/mocoa_fie.views.sdc
	$(call mocoa_fie_stage,views_slow,env VIEWS_CORNER=slow $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_typical,env VIEWS_CORNER=typical $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_fast,env VIEWS_CORNER=fast $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)

# Map of the ECO's cells over the tiles and SRAMs
$(ECO_LAYOUT)/reports/eco_cells.png: $(ECO_LAYOUT)/final.def eco/cell_map.py $(FIE_TILE_LEF)
	python3 eco/cell_map.py $< $(ECO_LAYOUT)/reports/eco_cells.txt $@ $(FIE_TILE_LEF) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

eco-mocoa_fie: $(ECO_LAYOUT)/mocoa_fie.gds $(ECO_LAYOUT)/reports/routed.png $(ECO_LAYOUT)/reports/final_timing.txt \
  $(ECO_LAYOUT)/reports/clock_final.txt $(ECO_LAYOUT)/reports/eco_cells.png

# Sign-off of the ECO'd top: the same locked limits, the patched design, and the frozen check against the
# released routed top
signoff-mocoa_fie-eco: $(ECO_LAYOUT)/mocoa_fie.gds $(ECO_LAYOUT)/final.def $(ECO_SYNTH)/mocoa_fie.v \
  $(ECO_BUILD)/design.json
	@mkdir -p build/signoff
	taskset -c $(MOCOA_FIE_CPUS) signoff run signoff/mocoa_fie-eco.toml $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/signoff/mocoa_fie-eco.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 build/signoff/mocoa_fie-eco.log | grep -q '^SIGNOFF PASS'

# Sources, bench, coverage and mutants of the patched design, as for the released one
bench-mocoa_fie-eco: $(ECO_BUILD)/design.json
	signoff run signoff/mocoa_fie-eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/mocoa_fie-eco.bench

.PHONY: eco-tree eco-mocoa_fie signoff-mocoa_fie-eco bench-mocoa_fie-eco

# Own checks on the ECO'd top, as for the released one
ECO_CHECKS := $(ECO_BUILD)/checks
ECO_FLAT := $(ECO_LAYOUT)/flat
ECO_TOP_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(ECO_LAYOUT) \
  MOCOA_FIE_REPORTS=$(ECO_LAYOUT)/reports MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc FIE_TILE_LEF=$(FIE_TILE_LEF) \
  FIE_TILE_LIB=$(FIE_TILE_LIB) THREADS=4

# Flat timing: the ECO'd top with every tile's netlist and parasitics, each mode and corner in a session of
# its own, and the released top's two fault cases on the ECO'd netlist
define eco_flat_timing
	$(ECO_TOP_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(ECO_LAYOUT)/final.spef FLAT_TILE_NETLIST=$(FIE_TILE_ROUTED_NETLIST) FLAT_TILE_SPEF=$(5) \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

flat-timing-mocoa_fie-eco: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.spef $(FIE_TILE_SPEF) $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(ECO_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call eco_flat_timing,$$mode,$$corner,$(ECO_FLAT),$(ECO_LAYOUT)/final.v,$(FIE_TILE_SPEF)) \
	      > $(ECO_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(ECO_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(ECO_LAYOUT)/final.v \
	  > $(ECO_FLAT)/fault/no_hold_cells.v
	@! $(call eco_flat_timing,func,fast,$(ECO_FLAT)/fault,$(ECO_FLAT)/fault/no_hold_cells.v,$(FIE_TILE_SPEF)) \
	  > $(ECO_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(ECO_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(FIE_TILE_SPEF) > $(ECO_FLAT)/fault/short.spef
	@! $(call eco_flat_timing,func,slow,$(ECO_FLAT)/fault,$(ECO_LAYOUT)/final.v,$(ECO_FLAT)/fault/short.spef) \
	  > $(ECO_FLAT)/fault/short_spef.log 2>&1
	@grep -q 'loads without parasitics' $(ECO_FLAT)/fault/short_spef.log \
	  || { echo "fault case: a tile's parasitics cut short did not fail"; exit 1; }
	@echo "flat timing: every mode and corner met; both fault cases failed as they must"

# Scan flush of the ECO'd top's chains, with the new flops, through the routed tiles
ECO_FLUSH := $(ECO_CHECKS)/mocoa_fie_routed

$(ECO_FLUSH)/netlist.v $(ECO_FLUSH)/chains.txt &: $(ECO_LAYOUT)/final.def $(FIE_TILE_LEF) \
  $(SCAN_FLUSH_ROUTED)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(ECO_FLUSH),,$(SCAN_FLUSH_TOP_ROUTED_ENV))

$(ECO_FLUSH)/fault/netlist.v: $(ECO_LAYOUT)/final.def $(FIE_TILE_LEF) $(SCAN_FLUSH_ROUTED)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(ECO_FLUSH)/fault,$(SCAN_FLUSH_TOP_CASE),$(SCAN_FLUSH_TOP_ROUTED_ENV))

scan-flush-mocoa_fie-eco: $(SCAN_FLUSH_CELLS) $(SCAN_FLUSH_ROUTED)/netlist.v $(ECO_FLUSH)/netlist.v $(ECO_FLUSH)/fault/netlist.v
	$(call check_run,ECO'd mocoa_fie flush,$(ECO_FLUSH)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_ROUTED)/netlist.v $(ECO_FLUSH)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(ECO_FLUSH)/chains.txt))
	@grep -E '^chain' $(ECO_FLUSH)/flush.log
	$(call check_run,ECO'd mocoa_fie flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(ECO_FLUSH)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SCAN_FLUSH_ROUTED)/netlist.v $(ECO_FLUSH)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(ECO_FLUSH)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(ECO_FLUSH)/fault/flush.log

# Clock, summed IR drop, SRAM IR estimate and SLVT targets on the ECO'd top
check-clock-eco: $(FIE_TILE_BUILD)/reports/clock.txt $(ECO_LAYOUT)/reports/clock_final.txt scripts/check_clock.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,clock,tclsh scripts/check_clock.tcl $(FIE_TILE_BUILD)/reports/clock.txt \
	  $(ECO_LAYOUT)/reports/clock_final.txt, \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt)

check-ir-sum-eco: scripts/check_ir_sum.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,ir_sum,tclsh scripts/check_ir_sum.tcl build/signoff/fie_tile/report.json \
	  build/signoff/mocoa_fie-eco/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)
	$(call target_check,ir_sum_levels,true, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top_levels.json)

ir-sram-estimate-eco: scripts/ir_sram_estimate.tcl
	@mkdir -p $(ECO_CHECKS)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=build/signoff/mocoa_fie-eco IR_BLOCK_RUNS=build/signoff/fie_tile \
	  IR_CONFIG=signoff/mocoa_fie-eco.toml IR_OUT=$(ECO_CHECKS)/ir_estimate \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/ir_sram_estimate.tcl \
	  > $(ECO_CHECKS)/ir_estimate/$$rail.log 2>&1 || { tail -20 $(ECO_CHECKS)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(ECO_CHECKS)/ir_estimate/$$rail.log; \
	done

power-parts-eco: scripts/power_parts.py
	python3 scripts/power_parts.py build/signoff/mocoa_fie-eco build/signoff/fie_tile signoff/mocoa_fie.limits.toml

check-slvt-eco: $(FIE_TILE_SPEF) $(ECO_LAYOUT)/final.def scripts/check_slvt.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,slvt,tclsh scripts/check_slvt.tcl build/fie_tile/views/fie_tile.v $(ECO_LAYOUT)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

# Four-state reset check of the patched RTL, with the released fault case applied to a copy of its RTL
check-reset-x-eco: $(ECO_BUILD)/design.json
	$(call check_run,reset check of the patched top,$(ECO_CHECKS)/reset_x/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(eco_rtl) $(RESET_X_MODELS) $(ECO_TREE)/tb/reset_x_tb.sv))
	@rm -rf $(ECO_CHECKS)/reset_x/fault
	@mkdir -p $(ECO_CHECKS)/reset_x/fault
	@cp -r $(ECO_TREE)/rtl $(ECO_CHECKS)/reset_x/fault/
	@patch -s -p1 -d $(ECO_CHECKS)/reset_x/fault < $(RESET_X_CASE)
	$(call check_run,reset check of the patched top on $(notdir $(RESET_X_CASE)),$(ECO_CHECKS)/reset_x/fault.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(ECO_BUILD)/design.json $(ECO_TREE)/rtl $(ECO_CHECKS)/reset_x/fault/rtl) $(RESET_X_MODELS) $(ECO_TREE)/tb/reset_x_tb.sv))

.PHONY: flat-timing-mocoa_fie-eco scan-flush-mocoa_fie-eco check-clock-eco check-ir-sum-eco ir-sram-estimate-eco \
  power-parts-eco check-slvt-eco check-reset-x-eco

# Release 1.0.1 rebuilt unchanged: the tile's and the released top's layouts must equal the release's, whose
# sums the file holds (from the clean run of release 1.0.1). The fault case sums a copy with a line added.
RELEASE_1_0_1_SUMS := eco/release-1.0.1.sha256

check-release-1.0.1: $(FIE_TILE_BUILD)/10_fill.def $(MOCOA_FIE_BUILD)/final.def $(RELEASE_1_0_1_SUMS)
	sha256sum --check --strict $(RELEASE_1_0_1_SUMS)
	@mkdir -p $(ECO_CHECKS)/release
	@{ cat $(MOCOA_FIE_BUILD)/final.def; echo "# changed"; } > $(ECO_CHECKS)/release/final.def
	@sed 's|$(MOCOA_FIE_BUILD)/final.def|$(ECO_CHECKS)/release/final.def|' $(RELEASE_1_0_1_SUMS) > $(ECO_CHECKS)/release/sums
	@! sha256sum --check --strict $(ECO_CHECKS)/release/sums > $(ECO_CHECKS)/release/fault.log 2>&1 \
	  || { echo "fault case: a changed DEF passed"; exit 1; }
	@grep 'FAILED$$' $(ECO_CHECKS)/release/fault.log

.PHONY: check-release-1.0.1
