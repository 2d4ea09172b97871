# Release 1.2: spare cells at both levels and the REVISION register, as an all-layer ECO on release 1.1
# The tile of release 1.1 (that of 1.0.1) and the ECO'd top of 1.1 are the starts. Both patches apply to a copy
# of the released sources in the build, whose synthesis gives the top's netlist.

SPARES_BUILD := build/r12
SPARES_TREE := $(SPARES_BUILD)/tree
SPARES_PATCHES := eco/holes.patch eco/revision.patch
SPARES_PLAN := eco/spares.json
SPARES_REVISION := 0x010200
SPARES_TILE := $(SPARES_BUILD)/fie_tile
SPARES_TOP := $(SPARES_BUILD)/mocoa_fie
SPARES_SYNTH := $(SPARES_BUILD)/synth
SPARES_CHECKS := $(SPARES_BUILD)/checks
SPARES_TILE_VIEWS := $(addprefix $(SPARES_TILE)/views/,fie_tile.lef fie_tile_slow.lib fie_tile_typical.lib \
  fie_tile_fast.lib)
SPARES_TILE_LEF := $(SPARES_TILE)/views/fie_tile.lef
SPARES_TILE_LIB := $(SPARES_TILE)/views/fie_tile_slow.lib
SPARES_TILE_GDS := $(SPARES_TILE)/views/fie_tile.gds
SPARES_TILE_NETLIST := $(SPARES_TILE)/views/fie_tile.v
SPARES_TILE_SPEF := $(SPARES_TILE)/views/fie_tile.spef

# Patched tree
$(SPARES_BUILD)/tree.stamp: FORCE $(SPARES_PATCHES) $(ECO_SOURCES) eco/design_json.py
	$(content_stamp)

$(SPARES_BUILD)/design.json: $(SPARES_BUILD)/tree.stamp
	@rm -rf $(SPARES_TREE)
	@mkdir -p $(SPARES_TREE)
	@cp -r rtl tb model tests design.json $(SPARES_TREE)/
	@for patch in $(SPARES_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(SPARES_TREE) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(SPARES_TREE) $@

spares-tree: $(SPARES_BUILD)/design.json

# Each stage runs on the top's pinned cores and keeps its log and time beside its results.
# $(call spares_stage,FOLDER,NAME,SETTINGS,SCRIPT)
define spares_stage
	@mkdir -p $(1)/logs $(1)/reports
	@echo "r12 $(notdir $(1)) $(2)"
	@env PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ECO_RESULTS=$(1) ECO_REPORTS=$(1)/reports THREADS=4 $(3) \
	  /usr/bin/time -f "$(2) %e s %M kB" -o $(1)/logs/$(2).time \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(4) > $(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(1)/logs/$(2).log; exit 1; }
	@cat $(1)/logs/$(2).time
endef

# Tile: spares on the routed tile, fill, extraction, then its views, one corner a session, and its GDS
$(SPARES_TILE)/spare_plan.tcl: $(SPARES_PLAN) eco/spare_plan.py
	@mkdir -p $(@D)
	python3 eco/spare_plan.py $< fie_tile $@

$(SPARES_TILE)/spares.stamp: FORCE $(FIE_TILE_BUILD)/10_fill.def $(SPARES_TILE)/spare_plan.tcl eco/spares.tcl \
  tools/eco_hooks.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(SPARES_TILE)/eco_routed.odb: $(SPARES_TILE)/spares.stamp
	$(call spares_stage,$(SPARES_TILE),spares,ECO_LEVEL=fie_tile ECO_START_DB=$(FIE_TILE_BUILD)/10_fill.odb \
	  ECO_PLAN=$(SPARES_TILE)/spare_plan.tcl,eco/spares.tcl)
	@grep '^spares' $(SPARES_TILE)/logs/spares.log

$(SPARES_TILE)/finish.stamp: FORCE $(SPARES_TILE)/eco_routed.odb eco/tile_finish.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(SPARES_TILE)/final.def $(SPARES_TILE_NETLIST) $(SPARES_TILE_SPEF) &: $(SPARES_TILE)/finish.stamp
	$(call spares_stage,$(SPARES_TILE),finish,,eco/tile_finish.tcl)

$(SPARES_TILE)/views.stamp: FORCE $(SPARES_TILE)/final.def $(SPARES_TILE_SPEF) eco/tile_views.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(SPARES_TILE_VIEWS) &: $(SPARES_TILE)/views.stamp
	grep -v '^set_driving_cell' constraints/fie_tile.func.sdc > $(SPARES_TILE)/views/fie_tile.views.sdc
	$(call spares_stage,$(SPARES_TILE),views_slow,VIEWS_CORNER=slow,eco/tile_views.tcl)
	$(call spares_stage,$(SPARES_TILE),views_typical,VIEWS_CORNER=typical,eco/tile_views.tcl)
	$(call spares_stage,$(SPARES_TILE),views_fast,VIEWS_CORNER=fast,eco/tile_views.tcl)

$(SPARES_TILE_GDS): $(SPARES_TILE)/final.def flow/common/stream.py
	@echo "r12 fie_tile gds"
	@taskset -c $(MOCOA_FIE_CPUS) klayout -zz -r flow/common/stream.py -rd design=fie_tile -rd def=$< -rd gds=$@ \
	  -rd cells="$(FIE_TILE_CELL_GDS)" > $(SPARES_TILE)/logs/gds.log 2>&1 \
	  || { grep -v '^Warning' $(SPARES_TILE)/logs/gds.log | tail -20; exit 1; }

$(SPARES_TILE)/reports/clock.txt: $(SPARES_TILE)/final.def $(SPARES_TILE_SPEF) $(FIE_TILE_FLOW)/clock_report.tcl \
  $(FIE_TILE_COMMON)
	@for corner in slow typical fast; do \
	  FIE_TILE_SDC=$(FIE_TILE_SDC) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(SPARES_TILE)/final.odb \
	    CLOCK_REPORT_SPEF=$(SPARES_TILE_SPEF) \
	    taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(FIE_TILE_FLOW)/clock_report.tcl \
	    > $(SPARES_TILE)/logs/clock_$$corner.log 2>&1 || { tail -20 $(SPARES_TILE)/logs/clock_$$corner.log; exit 1; }; \
	done
	@grep -h '^clock ' $(SPARES_TILE)/logs/clock_*.log | tee $@

$(SPARES_TILE)/reports/spares.png: $(SPARES_TILE)/final.def eco/cell_map.py
	python3 eco/cell_map.py $< $(SPARES_TILE)/reports/spares.txt $@

spares-fie_tile: $(SPARES_TILE_VIEWS) $(SPARES_TILE_GDS) $(SPARES_TILE)/reports/clock.txt \
  $(SPARES_TILE)/reports/spares.png

# Top: synthesis of the patched RTL on the tile's new slow view, with fie_revision kept as a black box. Sign-off
# reads the netlist with ties in its place, and the netlist step one with flops that stand in for the bits.
spares_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(SPARES_BUILD)/design.json)

$(SPARES_SYNTH)/synth.stamp: FORCE $(SPARES_BUILD)/design.json $(SPARES_PATCHES) $(MOCOA_FIE_RTL) tools/synth.tcl \
  constraints/mocoa_fie.func.sdc $(SPARES_TILE_LIB)
	$(content_stamp)

$(SPARES_SYNTH)/mocoa_fie.v: $(SPARES_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile blackbox=fie_revision macro_lib=$(SPARES_TILE_LIB) \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(spares_rtl))

$(SPARES_SYNTH)/mocoa_fie_ties.v: $(SPARES_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py ties $< $@ $(SPARES_REVISION)

$(SPARES_SYNTH)/mocoa_fie_holders.v: $(SPARES_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py holders $< $@ $(SPARES_REVISION)

SPARES_TOP_SETTINGS := ECO_START_DB=$(ECO_LAYOUT)/final.odb ECO_NETLIST=$(SPARES_SYNTH)/mocoa_fie_holders.v \
  ECO_TARGET=$(SPARES_TOP)/target.v ECO_SDC=constraints/mocoa_fie.func.sdc FIE_TILE_LEF=$(SPARES_TILE_LEF) \
  FIE_TILE_LIB=$(SPARES_TILE_LIB) ECO_LEVEL=mocoa_fie ECO_PLAN=$(SPARES_TOP)/spare_plan.tcl \
  ECO_REVISION=$(SPARES_REVISION) ECO_SLEW_MARGIN=10

$(SPARES_TOP)/spare_plan.tcl: $(SPARES_PLAN) eco/spare_plan.py
	@mkdir -p $(@D)
	python3 eco/spare_plan.py $< mocoa_fie $@

$(SPARES_TOP)/scan_view.stamp: FORCE $(ECO_LAYOUT)/final.def eco/scan_view.tcl
	$(content_stamp)

$(SPARES_TOP)/scan_view.tcl: $(SPARES_TOP)/scan_view.stamp
	$(call spares_stage,$(SPARES_TOP),scan_view,$(SPARES_TOP_SETTINGS),eco/scan_view.tcl)

$(SPARES_TOP)/target.stamp: FORCE $(SPARES_TOP)/scan_view.tcl $(SPARES_SYNTH)/mocoa_fie_holders.v eco/target.tcl \
  $(SPARES_TILE_LEF)
	$(content_stamp)

$(SPARES_TOP)/target.v: $(SPARES_TOP)/target.stamp
	$(call spares_stage,$(SPARES_TOP),target,$(SPARES_TOP_SETTINGS),eco/target.tcl)
	@grep '^target' $(SPARES_TOP)/logs/target.log

$(SPARES_TOP)/spares.stamp: FORCE $(SPARES_TOP)/target.v $(ECO_LAYOUT)/final.def $(SPARES_TOP)/spare_plan.tcl \
  eco/spares.tcl tools/eco_hooks.tcl $(MOCOA_FIE_COMMON) $(SPARES_TILE_VIEWS)
	$(content_stamp)

$(SPARES_TOP)/eco_routed.odb: $(SPARES_TOP)/spares.stamp
	$(call spares_stage,$(SPARES_TOP),spares,$(SPARES_TOP_SETTINGS),eco/spares.tcl)
	@grep '^spares' $(SPARES_TOP)/logs/spares.log

$(SPARES_TOP)/finish.stamp: FORCE $(SPARES_TOP)/eco_routed.odb eco/finish.tcl tools/eco_hooks.tcl $(MOCOA_FIE_COMMON)
	$(content_stamp)

$(SPARES_TOP)/final.def $(SPARES_TOP)/final.spef &: $(SPARES_TOP)/finish.stamp
	$(call spares_stage,$(SPARES_TOP),finish,$(SPARES_TOP_SETTINGS),eco/finish.tcl)
	@grep '^eco' $(SPARES_TOP)/logs/finish.log

# Views and reports of the top of 1.2, by the released top's scripts on its folder
SPARES_TOP_OUTPUTS := $(SPARES_TOP)/mocoa_fie.gds $(SPARES_TOP)/reports/routed.png \
  $(SPARES_TOP)/reports/final_timing.txt $(SPARES_TOP)/reports/clock_final.txt $(addprefix $(SPARES_TOP)/views/, \
  mocoa_fie.lef mocoa_fie_slow.lib mocoa_fie_typical.lib mocoa_fie_fast.lib)

$(SPARES_TOP_OUTPUTS): private MOCOA_FIE_BUILD := $(SPARES_TOP)
$(SPARES_TOP_OUTPUTS): private MOCOA_FIE_LOGS := $(SPARES_TOP)/logs
$(SPARES_TOP_OUTPUTS): private MOCOA_FIE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  MOCOA_FIE_RESULTS=$(SPARES_TOP) MOCOA_FIE_REPORTS=$(SPARES_TOP)/reports \
  MOCOA_FIE_NETLIST=$(SPARES_SYNTH)/mocoa_fie_ties.v MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc \
  MOCOA_FIE_DENSITY=$(MOCOA_FIE_DENSITY) FIE_TILE_LEF=$(SPARES_TILE_LEF) FIE_TILE_LIB=$(SPARES_TILE_LIB) THREADS=4

$(SPARES_TOP)/mocoa_fie.gds: $(SPARES_TOP)/final.def $(SPARES_TILE_GDS) $(SPARES_TILE_LEF) $(MOCOA_FIE_FLOW)/stream.py
	$(call mocoa_fie_stage,gds,klayout -zz -r $(MOCOA_FIE_FLOW)/stream.py -rd def=$< -rd gds=$@ \
	  -rd tile_lef=$(SPARES_TILE_LEF) -rd tile_gds=$(SPARES_TILE_GDS))
	@grep '^stream' $(SPARES_TOP)/logs/gds.log

$(SPARES_TOP)/reports/routed.png: $(SPARES_TOP)/final.def $(MOCOA_FIE_FLOW)/picture.tcl
	$(call mocoa_fie_stage,picture_routed,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  MOCOA_FIE_PICTURE_DEF=final.def $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/picture.tcl)

$(SPARES_TOP)/reports/final_timing.txt: $(SPARES_TOP)/final.def $(MOCOA_FIE_FLOW)/final_report.tcl \
  constraints/mocoa_fie.func.sdc constraints/mocoa_fie.shift.sdc
	$(call mocoa_fie_stage,final_func,env MOCOA_FIE_MODE=func $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	$(call mocoa_fie_stage,final_shift,env MOCOA_FIE_MODE=shift $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/final_report.tcl)
	@grep -h '^final' $(SPARES_TOP)/logs/final_func.log $(SPARES_TOP)/logs/final_shift.log | tee $@

$(SPARES_TOP)/reports/clock_final.txt: $(SPARES_TOP)/final.def $(MOCOA_FIE_FLOW)/clock_report.tcl $(MOCOA_FIE_CLOCK)
	$(call mocoa_fie_clock_report,final.odb,MOCOA_FIE_SPEF=$(SPARES_TOP)/final.spef)

SPARES_TOP_VIEWS := $(addprefix $(SPARES_TOP)/views/,mocoa_fie.lef mocoa_fie_slow.lib mocoa_fie_typical.lib \
  mocoa_fie_fast.lib)

$(SPARES_TOP_VIEWS) &: $(SPARES_TOP)/final.def $(SPARES_TOP)/final.spef $(MOCOA_FIE_FLOW)/views.tcl \
  $(MOCOA_FIE_COMMON) $(SPARES_TILE_VIEWS)
	@mkdir -p $(SPARES_TOP)/views
	grep -v '^set_driving_cell' constraints/mocoa_fie.func.sdc > $(SPARES_TOP)/views/mocoa_fie.views.sdc
	$(call mocoa_fie_stage,views_slow,env VIEWS_CORNER=slow $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_typical,env VIEWS_CORNER=typical $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_fast,env VIEWS_CORNER=fast $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)

# Maps of the spares (red) and the REVISION ties (blue) over the tiles and SRAMs
$(SPARES_TOP)/reports/spares.png: $(SPARES_TOP)/final.def eco/cell_map.py $(SPARES_TILE_LEF)
	python3 eco/cell_map.py $< $(SPARES_TOP)/reports/spares.txt $@ $(SPARES_TILE_LEF) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

spares-mocoa_fie: $(SPARES_TOP)/mocoa_fie.gds $(SPARES_TOP)/reports/routed.png $(SPARES_TOP)/reports/final_timing.txt \
  $(SPARES_TOP)/reports/clock_final.txt $(SPARES_TOP)/reports/spares.png

# Sign-off of both levels of 1.2: the same locked limits, the patched design at the top, and the frozen checks
# against the levels of release 1.1. The top's levels check reads the tile's run.
signoff-fie_tile-spares: $(SPARES_TILE)/final.def $(SPARES_TILE_GDS) $(SPARES_TILE_VIEWS)
	@mkdir -p build/signoff
	taskset -c $(MOCOA_FIE_CPUS) signoff run signoff/fie_tile-spares.toml $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/signoff/fie_tile-spares.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 build/signoff/fie_tile-spares.log | grep -q '^SIGNOFF PASS'

signoff-mocoa_fie-spares: $(SPARES_TOP)/mocoa_fie.gds $(SPARES_TOP)/final.def $(SPARES_SYNTH)/mocoa_fie_ties.v \
  $(SPARES_BUILD)/design.json
	@mkdir -p build/signoff
	taskset -c $(MOCOA_FIE_CPUS) signoff run signoff/mocoa_fie-spares.toml $(SIGNOFF_FLAGS) 2>&1 \
	  | tee build/signoff/mocoa_fie-spares.log; \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 build/signoff/mocoa_fie-spares.log | grep -q '^SIGNOFF PASS'

# Sources, bench, coverage and mutants of the patched design of 1.2
bench-mocoa_fie-spares: $(SPARES_BUILD)/design.json
	signoff run signoff/mocoa_fie-spares.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mocoa_fie-spares.bench

.PHONY: spares-tree spares-fie_tile spares-mocoa_fie signoff-fie_tile-spares signoff-mocoa_fie-spares \
  bench-mocoa_fie-spares

# Own checks of 1.2
SPARES_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
  $(SPARES_TILE_LEF)

# Spares by kind and their reach at both levels, then the check's and the scan trace's fault cases, made from
# the layouts of 1.2 and the released ones
check-spares: $(SPARES_TILE)/final.def $(SPARES_TOP)/final.def $(ECO_LAYOUT)/final.def scripts/check_spares.py
	@mkdir -p $(SPARES_CHECKS)
	set -o pipefail; python3 scripts/check_spares.py --level fie_tile --plan $(SPARES_PLAN) --def $(SPARES_TILE)/final.def \
	  --lef $(SPARES_LEFS) | tee $(SPARES_CHECKS)/spares_fie_tile.log
	set -o pipefail; python3 scripts/check_spares.py --level mocoa_fie --plan $(SPARES_PLAN) --def $(SPARES_TOP)/final.def \
	  --revision $(SPARES_REVISION) --lef $(SPARES_LEFS) | tee $(SPARES_CHECKS)/spares_mocoa_fie.log
	PLAN=$(SPARES_PLAN) TILE_DEF=$(FIE_TILE_BUILD)/10_fill.def TOP_DEF=$(ECO_LAYOUT)/final.def \
	  TILE_SPARED=$(SPARES_TILE)/final.def TOP_SPARED=$(SPARES_TOP)/final.def REVISION=$(SPARES_REVISION) \
	  PIN="$(CHECKS_PIN)" OPENROAD=$(OPENROAD) tests/cases/spare_faults/run.sh $(SPARES_CHECKS)/cases

# The routed tile's slice, scan and chain targets on the tile of 1.2, whose spare flops are exempt by name
check-fie_tile-spares-routed: $(SPARES_TILE)/final.def
	@mkdir -p $(SPARES_CHECKS)
	FIE_TILE_CHECK_ROUTED=1 FIE_TILE_CHECK_DEF=$< $(FIE_TILE_PIN) $(OPENROAD) -no_splash -exit scripts/check_fie_tile.tcl \
	  > $(SPARES_CHECKS)/check_tile.log 2>&1 || { cat $(SPARES_CHECKS)/check_tile.log; exit 1; }
	@grep -E '^(PASS|FAIL|NOTE|chain|check)' $(SPARES_CHECKS)/check_tile.log

# Scan flush of the tile of 1.2 and of the top of 1.2 through it
SPARES_FLUSH_TILE := $(SPARES_CHECKS)/fie_tile_flush
SPARES_FLUSH_TOP := $(SPARES_CHECKS)/mocoa_fie_flush
SPARES_FLUSH_TOP_ENV := FIE_TILE_LEF=$(SPARES_TILE_LEF) SCAN_FLUSH_TILE_CHAINS=$(SPARES_FLUSH_TILE)/chains.txt

$(SPARES_FLUSH_TILE)/netlist.v $(SPARES_FLUSH_TILE)/chains.txt &: $(SPARES_TILE)/final.def scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,fie_tile,$<,$(SPARES_FLUSH_TILE))

$(SPARES_FLUSH_TILE)/fault/netlist.v: $(SPARES_TILE)/final.def scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TILE_CASE)
	$(call scan_flush_netlist,fie_tile,$<,$(SPARES_FLUSH_TILE)/fault,$(SCAN_FLUSH_TILE_CASE))

scan-flush-fie_tile-spares: $(SCAN_FLUSH_CELLS) $(SPARES_FLUSH_TILE)/netlist.v $(SPARES_FLUSH_TILE)/fault/netlist.v
	$(call check_run,fie_tile of 1.2 flush,$(SPARES_FLUSH_TILE)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SPARES_FLUSH_TILE)/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SPARES_FLUSH_TILE)/chains.txt))
	@grep -E '^chain' $(SPARES_FLUSH_TILE)/flush.log
	$(call check_run,fie_tile of 1.2 flush with $(notdir $(SCAN_FLUSH_TILE_CASE)),$(SPARES_FLUSH_TILE)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_tile_tb,$(SCAN_FLUSH_MODELS) $(SPARES_FLUSH_TILE)/fault/netlist.v \
	  $(SCAN_FLUSH_BENCH) scripts/scan_flush_tile_tb.sv +chains=$(SPARES_FLUSH_TILE)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SPARES_FLUSH_TILE)/fault/flush.log

$(SPARES_FLUSH_TOP)/netlist.v $(SPARES_FLUSH_TOP)/chains.txt &: $(SPARES_TOP)/final.def $(SPARES_TILE_LEF) \
  $(SPARES_FLUSH_TILE)/chains.txt scripts/scan_flush_netlist.tcl
	$(call scan_flush_netlist,mocoa_fie,$<,$(SPARES_FLUSH_TOP),,$(SPARES_FLUSH_TOP_ENV))

$(SPARES_FLUSH_TOP)/fault/netlist.v: $(SPARES_TOP)/final.def $(SPARES_TILE_LEF) $(SPARES_FLUSH_TILE)/chains.txt \
  scripts/scan_flush_netlist.tcl $(SCAN_FLUSH_TOP_CASE)
	$(call scan_flush_netlist,mocoa_fie,$<,$(SPARES_FLUSH_TOP)/fault,$(SCAN_FLUSH_TOP_CASE),$(SPARES_FLUSH_TOP_ENV))

scan-flush-mocoa_fie-spares: $(SCAN_FLUSH_CELLS) $(SPARES_FLUSH_TILE)/netlist.v $(SPARES_FLUSH_TOP)/netlist.v \
  $(SPARES_FLUSH_TOP)/fault/netlist.v
	$(call check_run,mocoa_fie of 1.2 flush,$(SPARES_FLUSH_TOP)/flush.log,SCAN FLUSH,pass, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SPARES_FLUSH_TILE)/netlist.v $(SPARES_FLUSH_TOP)/netlist.v $(SCAN_FLUSH_BENCH) scripts/scan_flush_top_tb.sv \
	  +chains=$(SPARES_FLUSH_TOP)/chains.txt))
	@grep -E '^chain' $(SPARES_FLUSH_TOP)/flush.log
	$(call check_run,mocoa_fie of 1.2 flush with $(notdir $(SCAN_FLUSH_TOP_CASE)),$(SPARES_FLUSH_TOP)/fault/flush.log, \
	  SCAN FLUSH,fail, \
	  $(call netlist_simulate,scan_flush_top_tb,$(SCAN_FLUSH_MODELS) $(SRAM_MODELS) \
	  $(SPARES_FLUSH_TILE)/netlist.v $(SPARES_FLUSH_TOP)/fault/netlist.v $(SCAN_FLUSH_BENCH) \
	  scripts/scan_flush_top_tb.sv +chains=$(SPARES_FLUSH_TOP)/chains.txt))
	@grep -E '^chain .* [1-9][0-9]* mismatches' $(SPARES_FLUSH_TOP)/fault/flush.log

# Flat timing of the top of 1.2 with every tile's netlist and parasitics, each mode and corner in a session of
# its own, and the released top's two fault cases
SPARES_FLAT := $(SPARES_TOP)/flat
SPARES_TOP_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 MOCOA_FIE_RESULTS=$(SPARES_TOP) \
  MOCOA_FIE_REPORTS=$(SPARES_TOP)/reports MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc \
  FIE_TILE_LEF=$(SPARES_TILE_LEF) FIE_TILE_LIB=$(SPARES_TILE_LIB) THREADS=4

define spares_flat_timing
	$(SPARES_TOP_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(SPARES_TOP)/final.spef FLAT_TILE_NETLIST=$(SPARES_TILE_NETLIST) FLAT_TILE_SPEF=$(5) \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

flat-timing-mocoa_fie-spares: $(SPARES_TOP)/final.def $(SPARES_TOP)/final.spef $(SPARES_TILE_SPEF) \
  $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(SPARES_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call spares_flat_timing,$$mode,$$corner,$(SPARES_FLAT),$(SPARES_TOP)/final.v,$(SPARES_TILE_SPEF)) \
	      > $(SPARES_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(SPARES_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(SPARES_TOP)/final.v \
	  > $(SPARES_FLAT)/fault/no_hold_cells.v
	@! $(call spares_flat_timing,func,fast,$(SPARES_FLAT)/fault,$(SPARES_FLAT)/fault/no_hold_cells.v,$(SPARES_TILE_SPEF)) \
	  > $(SPARES_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(SPARES_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(SPARES_TILE_SPEF) > $(SPARES_FLAT)/fault/short.spef
	@! $(call spares_flat_timing,func,slow,$(SPARES_FLAT)/fault,$(SPARES_TOP)/final.v,$(SPARES_FLAT)/fault/short.spef) \
	  > $(SPARES_FLAT)/fault/short_spef.log 2>&1
	@grep -q 'loads without parasitics' $(SPARES_FLAT)/fault/short_spef.log \
	  || { echo "fault case: a tile's parasitics cut short did not fail"; exit 1; }
	@echo "flat timing: every mode and corner met; both fault cases failed as they must"

# Clock, summed IR drop, SRAM IR estimate and SLVT targets on both levels of 1.2
check-clock-spares: $(SPARES_TILE)/reports/clock.txt $(SPARES_TOP)/reports/clock_final.txt scripts/check_clock.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,clock,tclsh scripts/check_clock.tcl $(SPARES_TILE)/reports/clock.txt \
	  $(SPARES_TOP)/reports/clock_final.txt, \
	  tclsh scripts/check_clock.tcl tests/cases/clock_faults_tile.txt tests/cases/clock_faults_top.txt)

check-ir-sum-spares: scripts/check_ir_sum.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,ir_sum,tclsh scripts/check_ir_sum.tcl build/signoff/fie_tile-spares/report.json \
	  build/signoff/mocoa_fie-spares/report.json, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top.json)
	$(call target_check,ir_sum_levels,true, \
	  tclsh scripts/check_ir_sum.tcl tests/cases/ir_faults/tile.json tests/cases/ir_faults/top_levels.json)

ir-sram-estimate-spares: scripts/ir_sram_estimate.tcl
	@mkdir -p $(SPARES_CHECKS)/ir_estimate
	@for rail in VDD VSS; do \
	  IR_RAIL=$$rail IR_RUN=build/signoff/mocoa_fie-spares IR_BLOCK_RUNS=build/signoff/fie_tile-spares \
	  IR_CONFIG=signoff/mocoa_fie-spares.toml IR_OUT=$(SPARES_CHECKS)/ir_estimate \
	  $(OPENROAD) -no_splash -no_init -threads 4 -exit scripts/ir_sram_estimate.tcl \
	  > $(SPARES_CHECKS)/ir_estimate/$$rail.log 2>&1 || { tail -20 $(SPARES_CHECKS)/ir_estimate/$$rail.log; exit 1; }; \
	  grep '^IR_ESTIMATE' $(SPARES_CHECKS)/ir_estimate/$$rail.log; \
	done

check-slvt-spares: $(SPARES_TILE_NETLIST) $(SPARES_TOP)/final.def scripts/check_slvt.tcl
	@mkdir -p $(CHECKS_BUILD)
	$(call target_check,slvt,tclsh scripts/check_slvt.tcl $(SPARES_TILE_NETLIST) $(SPARES_TOP)/final.v, \
	  tclsh scripts/check_slvt.tcl tests/cases/slvt_faults_tile.v tests/cases/slvt_faults_top.v)

# Four-state reset check of the RTL of 1.2, which reads HOLES and REVISION, with the released fault case applied
# to a copy of its RTL
check-reset-x-spares: $(SPARES_BUILD)/design.json
	$(call check_run,reset check of 1.2,$(SPARES_CHECKS)/reset_x/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(spares_rtl) $(RESET_X_MODELS) $(SPARES_TREE)/tb/reset_x_tb.sv))
	@rm -rf $(SPARES_CHECKS)/reset_x/fault
	@mkdir -p $(SPARES_CHECKS)/reset_x/fault
	@cp -r $(SPARES_TREE)/rtl $(SPARES_CHECKS)/reset_x/fault/
	@patch -s -p1 -d $(SPARES_CHECKS)/reset_x/fault < $(RESET_X_CASE)
	$(call check_run,reset check of 1.2 on $(notdir $(RESET_X_CASE)),$(SPARES_CHECKS)/reset_x/fault.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(SPARES_BUILD)/design.json $(SPARES_TREE)/rtl $(SPARES_CHECKS)/reset_x/fault/rtl) $(RESET_X_MODELS) \
	  $(SPARES_TREE)/tb/reset_x_tb.sv))

.PHONY: check-spares check-fie_tile-spares-routed scan-flush-fie_tile-spares scan-flush-mocoa_fie-spares \
  flat-timing-mocoa_fie-spares check-clock-spares check-ir-sum-spares ir-sram-estimate-spares check-slvt-spares \
  check-reset-x-spares

# Release 1.1 rebuilt unchanged: the ECO'd top's layout must equal the release's, whose sum the file holds (from
# the clean run of release 1.1). The tile of 1.1 is that of 1.0.1, which check-release-1.0.1 compares.
RELEASE_1_1_SUMS := eco/release-1.1.sha256

check-release-1.1: $(ECO_LAYOUT)/final.def $(RELEASE_1_1_SUMS)
	sha256sum --check --strict $(RELEASE_1_1_SUMS)
	@mkdir -p $(SPARES_CHECKS)/release
	@{ cat $(ECO_LAYOUT)/final.def; echo "# changed"; } > $(SPARES_CHECKS)/release/final.def
	@sed 's|$(ECO_LAYOUT)/final.def|$(SPARES_CHECKS)/release/final.def|' $(RELEASE_1_1_SUMS) > $(SPARES_CHECKS)/release/sums
	@! sha256sum --check --strict $(SPARES_CHECKS)/release/sums > $(SPARES_CHECKS)/release/fault.log 2>&1 \
	  || { echo "fault case: a changed DEF passed"; exit 1; }
	@grep 'FAILED$$' $(SPARES_CHECKS)/release/fault.log

.PHONY: check-release-1.1

# Unit benches of the hole counter on the tree of 1.2: a count that changes all 25 bits at one update, read at
# every pclk edge, and each reset alone and both together at every cycle of the handshake. Each fault case is a
# patch to a copy of the tree's RTL that its bench must fail, for its fault.
HOLES_BENCH_BUILD := $(SPARES_CHECKS)/holes
HOLES_BENCH_TREE := $(SPARES_BUILD)/design.json

# $(call holes_bench,FOLDER HOLDING rtl,TEST)
holes_bench = $(call check_simulate,fie_holes_tb,$(addprefix $(1)/rtl/,lib/fie_sync.sv lib/fie_reset_sync.sv \
  top/fie_holes.sv) $(SPARES_TREE)/tb/fie_holes_tb.sv +test=$(2))

holes_verdict_count := HOLES COUNT
holes_verdict_resets := HOLES RESET

holes-count: $(HOLES_BENCH_TREE)
	$(call check_run,hole counter to 2^24,$(HOLES_BENCH_BUILD)/count.log,$(holes_verdict_count),pass, \
	  $(call holes_bench,$(SPARES_TREE),count))
	@grep -E '^(frame of|HOLES sampled)' $(HOLES_BENCH_BUILD)/count.log

holes-resets: $(HOLES_BENCH_TREE)
	$(call check_run,hole counter resets around frame_done,$(HOLES_BENCH_BUILD)/resets.log,$(holes_verdict_resets), \
	  pass,$(call holes_bench,$(SPARES_TREE),resets))
	@tail -n 2 $(HOLES_BENCH_BUILD)/resets.log | head -n 1

# Fault cases: the test that each must fail, and a text of the failing log that shows it failed for its fault
HOLES_FAULTS := holes_split_update holes_count_bit24 holes_no_withdraw
holes_fault_test_holes_split_update := count
holes_fault_sign_holes_split_update := frame of 2^24: pclk edge
holes_fault_test_holes_count_bit24 := count
holes_fault_sign_holes_count_bit24 := HOLES shows 0000000, expected 0ffffff or 1000000
holes_fault_test_holes_no_withdraw := resets
holes_fault_sign_holes_no_withdraw := presetn alone at clk offset

$(addprefix holes-fault-,$(HOLES_FAULTS)): holes-fault-%: $(HOLES_BENCH_TREE)
	@rm -rf $(HOLES_BENCH_BUILD)/fault/$*
	@mkdir -p $(HOLES_BENCH_BUILD)/fault/$*
	@cp -r $(SPARES_TREE)/rtl $(HOLES_BENCH_BUILD)/fault/$*/
	@patch -s -p1 --fuzz=0 -d $(HOLES_BENCH_BUILD)/fault/$* < tests/cases/$*.patch
	$(call check_run,hole counter $(holes_fault_test_$*) on $*.patch,$(HOLES_BENCH_BUILD)/fault/$*.log, \
	  $(holes_verdict_$(holes_fault_test_$*)),fail,$(call holes_bench,$(HOLES_BENCH_BUILD)/fault/$*,$(holes_fault_test_$*)))
	@grep -F -m 1 '$(holes_fault_sign_$*)' $(HOLES_BENCH_BUILD)/fault/$*.log \
	  || { echo "$*.patch: the bench failed, but not on its fault"; exit 1; }

holes-faults: $(addprefix holes-fault-,$(HOLES_FAULTS))

# HOLES and REVISION in the reset check: HOLES without its presetn reset must fail it
HOLES_RESET_X_FAULT := $(HOLES_BENCH_BUILD)/fault/reset_x_holes

reset-x-holes-fault: $(HOLES_BENCH_TREE)
	@rm -rf $(HOLES_RESET_X_FAULT)
	@mkdir -p $(HOLES_RESET_X_FAULT)
	@cp -r $(SPARES_TREE)/rtl $(HOLES_RESET_X_FAULT)/
	@patch -s -p1 --fuzz=0 -d $(HOLES_RESET_X_FAULT) < tests/cases/reset_x_holes.patch
	$(call check_run,reset check on reset_x_holes.patch,$(HOLES_RESET_X_FAULT).log,RESET X,fail, \
	  $(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + f for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(SPARES_TREE)/design.json $(HOLES_RESET_X_FAULT)/) $(addprefix $(SPARES_TREE)/,$(RESET_X_MODELS)) \
	  $(SPARES_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'HOLES reads' $(HOLES_RESET_X_FAULT).log

holes-benches: holes-count holes-resets holes-faults reset-x-holes-fault

.PHONY: holes-count holes-resets $(addprefix holes-fault-,$(HOLES_FAULTS)) holes-faults reset-x-holes-fault holes-benches
