# fie_tile: from the synthesized netlist to the routed tile, its views and its checks

# A speed grade builds the tile in a folder of its own, from its own netlist and constraints.
FIE_TILE_BUILD ?= build/fie_tile
FIE_TILE_FLOW := flow/fie_tile
FIE_TILE_NETLIST ?= build/synth/fie_tile/fie_tile.v
FIE_TILE_SDC ?= constraints/fie_tile.func.sdc
FIE_TILE_GRADE_SETTINGS ?=
FIE_TILE_PATHS := FIE_TILE_BUILD=$(FIE_TILE_BUILD) FIE_TILE_NETLIST=$(FIE_TILE_NETLIST) FIE_TILE_SDC=$(FIE_TILE_SDC) \
  $(if $(FIE_TILE_GRADE_SETTINGS),FIE_TILE_GRADE_SETTINGS=$(FIE_TILE_GRADE_SETTINGS))
FIE_TILE_COMMON := flow/common/platform.tcl flow/common/constraints.tcl $(FIE_TILE_FLOW)/settings.tcl \
  $(FIE_TILE_SDC) $(FIE_TILE_GRADE_SETTINGS)
FIE_TILE_LEF := $(FIE_TILE_BUILD)/views/fie_tile.lef
FIE_TILE_LIB := $(FIE_TILE_BUILD)/views/fie_tile_slow.lib
FIE_TILE_TYPICAL_LIB := $(FIE_TILE_BUILD)/views/fie_tile_typical.lib
FIE_TILE_FAST_LIB := $(FIE_TILE_BUILD)/views/fie_tile_fast.lib
FIE_TILE_SPEF := $(FIE_TILE_BUILD)/views/fie_tile.spef
FIE_TILE_GDS := $(FIE_TILE_BUILD)/views/fie_tile.gds
FIE_TILE_SIGNOFF ?= signoff/fie_tile.toml
FIE_TILE_SIGNOFF_LOG := build/signoff/$(basename $(notdir $(FIE_TILE_SIGNOFF))).log
FIE_TILE_CPUS ?= 4-7
FIE_TILE_PIN := taskset -c $(FIE_TILE_CPUS)
OPENROAD ?= openroad

# Each stage runs on four pinned cores and keeps its log and its time.
define fie_tile_stage
	@mkdir -p $(FIE_TILE_BUILD)/logs $(FIE_TILE_BUILD)/reports
	@echo "fie_tile $(1)"
	@$(FIE_TILE_PATHS) $(2) /usr/bin/time -f "$(1) %e s %M kB" -o $(FIE_TILE_BUILD)/logs/$(1).time \
	  $(FIE_TILE_PIN) $(ROUTER_RUN) $(FIE_TILE_FLOW)/$(3).tcl > $(FIE_TILE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -20 $(FIE_TILE_BUILD)/logs/$(1).log; exit 1; }
	@cat $(FIE_TILE_BUILD)/logs/$(1).time
endef

# Floorplan, scan flops, slices, power grid, and placement with the scan chains
$(FIE_TILE_BUILD)/floorplan.stamp: FORCE $(FIE_TILE_NETLIST) $(FIE_TILE_FLOW)/floorplan.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/2_floorplan.def: $(FIE_TILE_BUILD)/floorplan.stamp
	$(call fie_tile_stage,floorplan,,floorplan)

$(FIE_TILE_BUILD)/scan.stamp: FORCE $(FIE_TILE_BUILD)/2_floorplan.def $(FIE_TILE_FLOW)/scan.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/3_scan.def: $(FIE_TILE_BUILD)/scan.stamp
	$(call fie_tile_stage,scan,,scan)

$(FIE_TILE_BUILD)/slices.stamp: FORCE $(FIE_TILE_BUILD)/3_scan.def $(FIE_TILE_FLOW)/slices.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/4_slices.def: $(FIE_TILE_BUILD)/slices.stamp
	$(call fie_tile_stage,slices,,slices)

$(FIE_TILE_BUILD)/pdn.stamp: FORCE $(FIE_TILE_BUILD)/4_slices.def $(FIE_TILE_FLOW)/pdn.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/5_pdn.def: $(FIE_TILE_BUILD)/pdn.stamp
	$(call fie_tile_stage,pdn,,pdn)

$(FIE_TILE_BUILD)/place.stamp: FORCE $(FIE_TILE_BUILD)/5_pdn.def $(FIE_TILE_FLOW)/place.tcl $(FIE_TILE_FLOW)/chains.tcl \
  $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/6_place.def: $(FIE_TILE_BUILD)/place.stamp
	$(call fie_tile_stage,place,,place)

# Clock tree with setup and hold repair, global route with repair, detailed route, fill
$(FIE_TILE_BUILD)/cts.stamp: FORCE $(FIE_TILE_BUILD)/6_place.def $(FIE_TILE_FLOW)/cts.tcl $(CLOCK_TREE_HOOK) \
  $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/7_cts.def: $(FIE_TILE_BUILD)/cts.stamp
	$(call fie_tile_stage,cts,$(if $(CLOCK_TREE_HOOK),CLOCK_TREE_HOOK=$(CLOCK_TREE_HOOK)),cts)

$(FIE_TILE_BUILD)/global_route.stamp: FORCE $(FIE_TILE_BUILD)/7_cts.def $(FIE_TILE_FLOW)/global_route.tcl \
  $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/8_global_route.def: $(FIE_TILE_BUILD)/global_route.stamp
	$(call fie_tile_stage,global_route,,global_route)

$(FIE_TILE_BUILD)/route.stamp: FORCE $(FIE_TILE_BUILD)/8_global_route.def $(FIE_TILE_FLOW)/route.tcl \
  $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/9_route.def: $(FIE_TILE_BUILD)/route.stamp
	$(call fie_tile_stage,route,,route)

$(FIE_TILE_BUILD)/fill.stamp: FORCE $(FIE_TILE_BUILD)/9_route.def $(FIE_TILE_FLOW)/fill.tcl $(FIE_TILE_COMMON)
	$(content_stamp)

$(FIE_TILE_BUILD)/10_fill.def $(FIE_TILE_BUILD)/views/fie_tile.spef &: $(FIE_TILE_BUILD)/fill.stamp
	$(call fie_tile_stage,fill,,fill)

# GDS, merged with the kit's cell layouts
FIE_TILE_CELL_GDS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(FIE_TILE_BUILD)/views/fie_tile.gds: $(FIE_TILE_BUILD)/10_fill.def flow/common/stream.py
	@echo "fie_tile gds"
	@/usr/bin/time -f "gds %e s %M kB" -o $(FIE_TILE_BUILD)/logs/gds.time \
	  $(FIE_TILE_PIN) klayout -zz -r flow/common/stream.py -rd design=fie_tile -rd def=$< -rd gds=$@ \
	  -rd cells="$(FIE_TILE_CELL_GDS)" > $(FIE_TILE_BUILD)/logs/gds.log 2>&1 \
	  || { grep -v '^Warning' $(FIE_TILE_BUILD)/logs/gds.log | tail -20; exit 1; }
	@cat $(FIE_TILE_BUILD)/logs/gds.time

# Clock tree figures of the routed tile, one corner a session
$(FIE_TILE_BUILD)/reports/clock.txt: $(FIE_TILE_BUILD)/10_fill.def $(FIE_TILE_FLOW)/clock_report.tcl $(FIE_TILE_COMMON)
	@for corner in slow typical fast; do \
	  $(FIE_TILE_PATHS) CLOCK_REPORT_CORNER=$$corner CLOCK_REPORT_DB=$(FIE_TILE_BUILD)/10_fill.odb CLOCK_REPORT_SPEF=$(FIE_TILE_BUILD)/views/fie_tile.spef \
	    $(FIE_TILE_PIN) $(ROUTER_RUN) $(FIE_TILE_FLOW)/clock_report.tcl > $(FIE_TILE_BUILD)/logs/clock_$$corner.log 2>&1 \
	    || { tail -20 $(FIE_TILE_BUILD)/logs/clock_$$corner.log; exit 1; }; \
	done
	@grep -h '^clock ' $(FIE_TILE_BUILD)/logs/clock_*.log | tee $@

# Views for the top, from the routed tile and constraints without the driving cells, one corner a session
$(FIE_TILE_BUILD)/views.stamp: FORCE $(FIE_TILE_BUILD)/10_fill.def $(FIE_TILE_BUILD)/views/fie_tile.spef $(FIE_TILE_FLOW)/views.tcl \
  $(FIE_TILE_COMMON)
	$(content_stamp)

# The top may name other views in FIE_TILE_LEF and FIE_TILE_LIB, so the targets name the tile's folder.
$(addprefix $(FIE_TILE_BUILD)/views/,fie_tile.lef fie_tile_slow.lib fie_tile_typical.lib fie_tile_fast.lib) &: \
  $(FIE_TILE_BUILD)/views.stamp
	@mkdir -p $(FIE_TILE_BUILD)/views
	grep -v '^set_driving_cell' $(FIE_TILE_SDC) > $(FIE_TILE_BUILD)/views/fie_tile.views.sdc
	$(call fie_tile_stage,views_slow,VIEWS_CORNER=slow,views)
	$(call fie_tile_stage,views_typical,VIEWS_CORNER=typical,views)
	$(call fie_tile_stage,views_fast,VIEWS_CORNER=fast,views)

# Early views of the tile after its clock tree, on estimated wires, for a top placed before the tile is routed
FIE_TILE_EARLY_VIEWS := $(FIE_TILE_BUILD)/views_cts

$(FIE_TILE_EARLY_VIEWS)/fie_tile.lef $(FIE_TILE_EARLY_VIEWS)/fie_tile_slow.lib $(FIE_TILE_EARLY_VIEWS)/fie_tile_typical.lib \
  $(FIE_TILE_EARLY_VIEWS)/fie_tile_fast.lib &: $(FIE_TILE_BUILD)/7_cts.def $(FIE_TILE_FLOW)/views.tcl $(FIE_TILE_COMMON)
	@mkdir -p $(FIE_TILE_EARLY_VIEWS)
	grep -v '^set_driving_cell' $(FIE_TILE_SDC) > $(FIE_TILE_EARLY_VIEWS)/fie_tile.views.sdc
	$(call fie_tile_stage,views_cts_slow,VIEWS_EARLY=1 VIEWS_CORNER=slow,views)
	$(call fie_tile_stage,views_cts_typical,VIEWS_EARLY=1 VIEWS_CORNER=typical,views)
	$(call fie_tile_stage,views_cts_fast,VIEWS_EARLY=1 VIEWS_CORNER=fast,views)

# Equivalence of the placed netlist with the RTL
$(FIE_TILE_BUILD)/equivalence.stamp: FORCE $(FIE_TILE_BUILD)/6_place.def $(FIE_TILE_NETLIST) $(FIE_TILE_RTL) \
  tools/equivalence.sh tools/equivalence_netlist.tcl
	$(content_stamp)

$(FIE_TILE_BUILD)/equivalence.passed: $(FIE_TILE_BUILD)/equivalence.stamp
	@echo "fie_tile equivalence"
	@$(FIE_TILE_PIN) $(EQUIVALENCE) fie_tile $(FIE_TILE_BUILD)/equivalence $(FIE_TILE_BUILD)/6_place.odb \
	  $(SYNTH_BUILD)/fie_tile/stages $(FIE_TILE_RTL) > $(FIE_TILE_BUILD)/logs/equivalence.log 2>&1 \
	  || { tail -8 $(FIE_TILE_BUILD)/logs/equivalence.log; exit 1; }
	@tail -1 $(FIE_TILE_BUILD)/logs/equivalence.log
	@touch $@

# Equivalence of the routed netlist, with its tree, hold cells and fill, with the RTL
$(FIE_TILE_BUILD)/equivalence_routed.stamp: FORCE $(FIE_TILE_BUILD)/10_fill.def $(FIE_TILE_NETLIST) $(FIE_TILE_RTL) \
  tools/equivalence.sh tools/equivalence_netlist.tcl
	$(content_stamp)

$(FIE_TILE_BUILD)/equivalence_routed.passed: $(FIE_TILE_BUILD)/equivalence_routed.stamp
	@echo "fie_tile routed equivalence"
	@$(FIE_TILE_PIN) $(EQUIVALENCE) fie_tile $(FIE_TILE_BUILD)/equivalence_routed $(FIE_TILE_BUILD)/10_fill.odb \
	  $(SYNTH_BUILD)/fie_tile/stages $(FIE_TILE_RTL) > $(FIE_TILE_BUILD)/logs/equivalence_routed.log 2>&1 \
	  || { tail -8 $(FIE_TILE_BUILD)/logs/equivalence_routed.log; exit 1; }
	@tail -1 $(FIE_TILE_BUILD)/logs/equivalence_routed.log
	@touch $@

# Floorplan and scan targets on the placed tile; the case must fail them
check-fie_tile: $(FIE_TILE_BUILD)/6_place.def
	$(FIE_TILE_PATHS) FIE_TILE_CHECK_DEF=$< $(FIE_TILE_PIN) $(OPENROAD) -no_splash -exit scripts/check_fie_tile.tcl \
	  > $(FIE_TILE_BUILD)/logs/check.log 2>&1 || { cat $(FIE_TILE_BUILD)/logs/check.log; exit 1; }
	@grep -E '^(PASS|FAIL|MISS|chain)' $(FIE_TILE_BUILD)/logs/check.log
	! $(FIE_TILE_PATHS) FIE_TILE_CHECK_DEF=$< FIE_TILE_CHECK_CASE=tests/cases/fie_tile_check_faults.tcl $(FIE_TILE_PIN) \
	  $(OPENROAD) -no_splash -exit scripts/check_fie_tile.tcl > $(FIE_TILE_BUILD)/logs/check_case.log 2>&1
	@grep -E '^FAIL' $(FIE_TILE_BUILD)/logs/check_case.log
	@for target in utilization pins slices scan chains; do \
	  grep -q "^FAIL $$target:" $(FIE_TILE_BUILD)/logs/check_case.log || { echo "fault case: $$target passed"; exit 1; }; \
	done

# The same targets on the routed tile, where the slices and chains must still hold
check-fie_tile-routed: $(FIE_TILE_BUILD)/10_fill.def
	$(FIE_TILE_PATHS) FIE_TILE_CHECK_DEF=$< FIE_TILE_CHECK_ROUTED=1 $(FIE_TILE_PIN) $(OPENROAD) -no_splash -exit \
	  scripts/check_fie_tile.tcl \
	  > $(FIE_TILE_BUILD)/logs/check_routed.log 2>&1 || { cat $(FIE_TILE_BUILD)/logs/check_routed.log; exit 1; }
	@grep -E '^(PASS|FAIL|MISS|NOTE|chain)' $(FIE_TILE_BUILD)/logs/check_routed.log

# Constraints and taps of the placed tile against its limits
early-fie_tile: $(FIE_TILE_BUILD)/6_place.def
	$(FIE_TILE_PIN) signoff run $(FIE_TILE_SIGNOFF) --early $(FIE_TILE_BUILD)/6_place.def

# Pictures of the placement (cells only) and of the routed tile
$(FIE_TILE_BUILD)/reports/place.png: $(FIE_TILE_BUILD)/6_place.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(FIE_TILE_PIN) $(OPENROAD) -no_splash -exit \
	  flow/common/picture.tcl \
	  > $(FIE_TILE_BUILD)/logs/picture.log 2>&1

$(FIE_TILE_BUILD)/reports/routed.png: $(FIE_TILE_BUILD)/10_fill.def flow/common/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIRES=1 PICTURE_RESOLUTION=0.16 QT_QPA_PLATFORM=offscreen \
	  $(FIE_TILE_PIN) $(OPENROAD) -no_splash -exit flow/common/picture.tcl > $(FIE_TILE_BUILD)/logs/picture_routed.log 2>&1

# Whole sign-off of the routed tile
# It needs much memory, so only one runs at a time, on the tile's cores.
# Only SIGNOFF PASS passes the target: an open verdict exits 0 too.
signoff-fie_tile: $(FIE_TILE_BUILD)/10_fill.def $(FIE_TILE_BUILD)/views/fie_tile.gds $(FIE_TILE_NETLIST)
	@mkdir -p build/signoff
	$(FIE_TILE_PIN) signoff run $(FIE_TILE_SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee $(FIE_TILE_SIGNOFF_LOG); \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(FIE_TILE_SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'

synth-fie_tile: $(FIE_TILE_NETLIST)
place-fie_tile: $(FIE_TILE_BUILD)/6_place.def
route-fie_tile: $(FIE_TILE_BUILD)/10_fill.def
gds-fie_tile: $(FIE_TILE_BUILD)/views/fie_tile.gds
clock-fie_tile: $(FIE_TILE_BUILD)/reports/clock.txt
cts-fie_tile: $(FIE_TILE_BUILD)/7_cts.def
views-cts-fie_tile: $(FIE_TILE_EARLY_VIEWS)/fie_tile.lef
views-fie_tile: $(addprefix $(FIE_TILE_BUILD)/views/,fie_tile.lef fie_tile_slow.lib fie_tile_typical.lib fie_tile_fast.lib)
equivalence-fie_tile: $(FIE_TILE_BUILD)/equivalence.passed
equivalence-fie_tile-routed: $(FIE_TILE_BUILD)/equivalence_routed.passed
picture-fie_tile: $(FIE_TILE_BUILD)/reports/place.png $(FIE_TILE_BUILD)/reports/routed.png

.PHONY: cts-fie_tile views-cts-fie_tile synth-fie_tile place-fie_tile route-fie_tile gds-fie_tile clock-fie_tile views-fie_tile equivalence-fie_tile \
  equivalence-fie_tile-routed check-fie_tile check-fie_tile-routed early-fie_tile picture-fie_tile signoff-fie_tile
