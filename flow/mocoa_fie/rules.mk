# mocoa_fie: from the synthesized netlist to the placed top and its checks

MOCOA_FIE_BUILD ?= build/mocoa_fie
MOCOA_FIE_NETLIST ?= build/synth/mocoa_fie/mocoa_fie.v
MOCOA_FIE_SDC ?= constraints/mocoa_fie.func.sdc
MOCOA_FIE_SHIFT_SDC := $(dir $(MOCOA_FIE_SDC))mocoa_fie.shift.sdc
# Constraints of the finished top: those of the layout, unless a release's ECO stage changes them
MOCOA_FIE_FINAL_SDC ?= $(MOCOA_FIE_SDC)
FIE_TILE_LEF ?= build/fie_tile/views/fie_tile.lef
FIE_TILE_LIB ?= build/fie_tile/views/fie_tile_slow.lib
MOCOA_FIE_CPUS ?= 10-14
MOCOA_FIE_SIGNOFF ?= signoff/mocoa_fie.toml
MOCOA_FIE_SIGNOFF_LOG := build/signoff/$(basename $(notdir $(MOCOA_FIE_SIGNOFF))).log
MOCOA_FIE_DENSITY ?= 0.60
MOCOA_FIE_PINS_FROM ?=
MOCOA_FIE_GRADE_SETTINGS ?=
OPENROAD ?= openroad

# The early sign-off check reads the placed top, so that its taps are judged too. A top that an ECO stage
# mends is placed from other sources than its constraints describe, so its finished layout is read instead.
MOCOA_FIE_EARLY = $(if $(MOCOA_FIE_ECO),$(MOCOA_FIE_BUILD)/final.def,$(MOCOA_FIE_BUILD)/placed.def)

MOCOA_FIE_FLOW := flow/mocoa_fie
MOCOA_FIE_LOGS := $(MOCOA_FIE_BUILD)/logs
MOCOA_FIE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  MOCOA_FIE_RESULTS=$(MOCOA_FIE_BUILD) \
  MOCOA_FIE_REPORTS=$(MOCOA_FIE_BUILD)/reports \
  MOCOA_FIE_NETLIST=$(MOCOA_FIE_NETLIST) \
  MOCOA_FIE_SDC=$(MOCOA_FIE_SDC) \
  MOCOA_FIE_DENSITY=$(MOCOA_FIE_DENSITY) \
  $(if $(MOCOA_FIE_PINS_FROM),MOCOA_FIE_PINS_FROM=$(MOCOA_FIE_PINS_FROM)) \
  $(if $(MOCOA_FIE_GRADE_SETTINGS),MOCOA_FIE_GRADE_SETTINGS=$(MOCOA_FIE_GRADE_SETTINGS)) \
  FIE_TILE_LEF=$(FIE_TILE_LEF) \
  FIE_TILE_LIB=$(FIE_TILE_LIB) \
  THREADS=4

# Each stage runs four threads on five pinned cores and keeps its log and its time.
define mocoa_fie_stage
	@mkdir -p $(MOCOA_FIE_LOGS) $(MOCOA_FIE_BUILD)/reports
	@echo "mocoa_fie $(1)"
	@$(MOCOA_FIE_ENV) /usr/bin/time -f "$(1) %e s %M kB" -o $(MOCOA_FIE_LOGS)/$(1).time \
	  taskset -c $(MOCOA_FIE_CPUS) $(2) > $(MOCOA_FIE_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(MOCOA_FIE_LOGS)/$(1).log; exit 1; }
	@cat $(MOCOA_FIE_LOGS)/$(1).time
endef

MOCOA_FIE_COMMON := $(MOCOA_FIE_FLOW)/libraries.tcl $(MOCOA_FIE_SDC) tools/mocoa_fie_hooks.tcl \
  $(MOCOA_FIE_GRADE_SETTINGS)

# Floorplan, power grid, pins and placement
$(MOCOA_FIE_BUILD)/floorplan.stamp: FORCE $(MOCOA_FIE_NETLIST) $(FIE_TILE_LEF) $(MOCOA_FIE_FLOW)/floorplan.tcl
	$(content_stamp)

$(MOCOA_FIE_BUILD)/floorplan.odb: $(MOCOA_FIE_BUILD)/floorplan.stamp
	$(call mocoa_fie_stage,floorplan,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/floorplan.tcl)

$(MOCOA_FIE_BUILD)/power.stamp: FORCE $(MOCOA_FIE_BUILD)/floorplan.odb $(MOCOA_FIE_FLOW)/power.tcl
	$(content_stamp)

$(MOCOA_FIE_BUILD)/power.odb: $(MOCOA_FIE_BUILD)/power.stamp
	$(call mocoa_fie_stage,power,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/power.tcl)

$(MOCOA_FIE_BUILD)/pins.stamp: FORCE $(MOCOA_FIE_BUILD)/power.odb $(MOCOA_FIE_FLOW)/pins.tcl $(MOCOA_FIE_COMMON) \
  $(FIE_TILE_LIB) $(MOCOA_FIE_PINS_FROM)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/pins.odb: $(MOCOA_FIE_BUILD)/pins.stamp
	$(call mocoa_fie_stage,pins,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/pins.tcl)

$(MOCOA_FIE_BUILD)/place.stamp: FORCE $(MOCOA_FIE_BUILD)/pins.odb $(MOCOA_FIE_FLOW)/place.tcl $(MOCOA_FIE_COMMON) \
  $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/placed.def: $(MOCOA_FIE_BUILD)/place.stamp
	$(call mocoa_fie_stage,place,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/place.tcl)

# Constraint gaps and names that match nothing fail the flow, in either mode.
$(MOCOA_FIE_BUILD)/constraints.stamp: FORCE $(MOCOA_FIE_BUILD)/placed.def $(MOCOA_FIE_FLOW)/constraints.tcl \
  $(MOCOA_FIE_COMMON) $(MOCOA_FIE_SHIFT_SDC) $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/constraints.passed: $(MOCOA_FIE_BUILD)/constraints.stamp
	$(call mocoa_fie_stage,constraints_func,env MOCOA_FIE_MODE=func \
	  $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/constraints.tcl)
	$(call mocoa_fie_stage,constraints_shift,env MOCOA_FIE_MODE=shift \
	  $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/constraints.tcl)
	@touch $@

# Floorplan targets on the placed top; the case must fail them
check-mocoa_fie: $(MOCOA_FIE_BUILD)/placed.def
	$(call mocoa_fie_stage,check,$(OPENROAD) -no_splash -exit scripts/check_floorplan_top.tcl)
	@grep -E '^(widest|pins|scan|cells|floorplan|MISS)' $(MOCOA_FIE_LOGS)/check.log
	! $(MOCOA_FIE_ENV) MOCOA_FIE_CHECK_CASE=tests/cases/top_floorplan_faults.tcl \
	  $(OPENROAD) -no_splash -exit scripts/check_floorplan_top.tcl > $(MOCOA_FIE_LOGS)/check_case.log 2>&1
	@grep -E '^FAIL' $(MOCOA_FIE_LOGS)/check_case.log
	@for fault in 'channel to the east' 'notch edge' 'blocks the pin edge' 'hold room' '^FAIL scan chain' \
	  '^FAIL tile chain' $(if $(MOCOA_FIE_GRADE_SETTINGS),'chain 1 does not end in a retiming flop'); do \
	  grep -q "$$fault" $(MOCOA_FIE_LOGS)/check_case.log || { echo "fault case: '$$fault' passed"; exit 1; }; \
	done

# Trial global route of the placed top: congestion report and timing on the routed wires
$(MOCOA_FIE_BUILD)/route_trial.stamp: FORCE $(MOCOA_FIE_BUILD)/placed.def $(MOCOA_FIE_FLOW)/route_trial.tcl \
  $(MOCOA_FIE_COMMON) $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/reports/route_trial_summary.rpt: $(MOCOA_FIE_BUILD)/route_trial.stamp
	$(call mocoa_fie_stage,route_trial,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/route_trial.tcl)
	@cat $@

# Clock trees with setup and hold repair at the slow and fast corners
MOCOA_FIE_CLOCK := $(MOCOA_FIE_FLOW)/clock_feed.tcl $(MOCOA_FIE_FLOW)/clock_views.tcl $(MOCOA_FIE_FLOW)/scan_order.tcl

$(MOCOA_FIE_BUILD)/cts.stamp: FORCE $(MOCOA_FIE_BUILD)/placed.def $(MOCOA_FIE_FLOW)/cts.tcl $(MOCOA_FIE_COMMON) \
  $(MOCOA_FIE_CLOCK) $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/cts.odb: $(MOCOA_FIE_BUILD)/cts.stamp
	$(call mocoa_fie_stage,cts,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/cts.tcl)

# Clock figures of a stage's database, one corner a session: DB names it, SPEF is optional
define mocoa_fie_clock_report
	@for corner in slow typical fast; do \
	  $(MOCOA_FIE_ENV) MOCOA_FIE_CORNER=$$corner MOCOA_FIE_DB=$(1) $(2) taskset -c $(MOCOA_FIE_CPUS) \
	    $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/clock_report.tcl > $(MOCOA_FIE_LOGS)/clock_$$corner.log 2>&1 \
	    || { tail -20 $(MOCOA_FIE_LOGS)/clock_$$corner.log; exit 1; }; \
	done
	@grep -h '^clock' $(MOCOA_FIE_LOGS)/clock_slow.log $(MOCOA_FIE_LOGS)/clock_typical.log \
	  $(MOCOA_FIE_LOGS)/clock_fast.log | tee $@
endef

$(MOCOA_FIE_BUILD)/reports/clock_cts.txt: $(MOCOA_FIE_BUILD)/cts.odb $(MOCOA_FIE_FLOW)/clock_report.tcl \
  $(MOCOA_FIE_CLOCK)
	$(call mocoa_fie_clock_report,cts.odb,)

# Global route with repair, detailed route, fill, netlist and parasitics
$(MOCOA_FIE_BUILD)/global_route.stamp: FORCE $(MOCOA_FIE_BUILD)/cts.odb $(MOCOA_FIE_FLOW)/global_route.tcl \
  $(MOCOA_FIE_COMMON) $(MOCOA_FIE_CLOCK) $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/global_route.odb: $(MOCOA_FIE_BUILD)/global_route.stamp
	$(call mocoa_fie_stage,global_route,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/global_route.tcl)

$(MOCOA_FIE_BUILD)/route.stamp: FORCE $(MOCOA_FIE_BUILD)/global_route.odb $(MOCOA_FIE_FLOW)/route.tcl \
  $(MOCOA_FIE_COMMON) $(FIE_TILE_LIB)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/route.odb: $(MOCOA_FIE_BUILD)/route.stamp
	$(call mocoa_fie_stage,route,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/route.tcl)

# A release may mend the routed top by an ECO script (MOCOA_FIE_ECO) between detailed route and fill.
MOCOA_FIE_ECO ?=
ifneq ($(MOCOA_FIE_ECO),)
MOCOA_FIE_FILL_DB := eco.odb

$(MOCOA_FIE_BUILD)/eco.stamp: FORCE $(MOCOA_FIE_BUILD)/route.odb $(MOCOA_FIE_ECO) $(MOCOA_FIE_COMMON) \
  $(MOCOA_FIE_FINAL_SDC)
	$(content_stamp)

$(MOCOA_FIE_BUILD)/eco.odb: $(MOCOA_FIE_BUILD)/eco.stamp
	$(call mocoa_fie_stage,eco,env MOCOA_FIE_SDC=$(MOCOA_FIE_FINAL_SDC) $(ROUTER_RUN) $(MOCOA_FIE_ECO))
else
MOCOA_FIE_FILL_DB := route.odb
endif

$(MOCOA_FIE_BUILD)/fill.stamp: FORCE $(MOCOA_FIE_BUILD)/$(MOCOA_FIE_FILL_DB) $(MOCOA_FIE_FLOW)/fill.tcl
	$(content_stamp)

$(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_BUILD)/final.spef &: $(MOCOA_FIE_BUILD)/fill.stamp
	$(call mocoa_fie_stage,fill,env MOCOA_FIE_FILL_DB=$(MOCOA_FIE_FILL_DB) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/fill.tcl)

$(MOCOA_FIE_BUILD)/reports/clock_final.txt: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_FLOW)/clock_report.tcl \
  $(MOCOA_FIE_CLOCK)
	$(call mocoa_fie_clock_report,final.odb,MOCOA_FIE_SPEF=$(MOCOA_FIE_BUILD)/final.spef)

# Setup at SS and hold at FF of the routed top in each mode, on its extracted wires
$(MOCOA_FIE_BUILD)/reports/final_timing.txt: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_FLOW)/final_report.tcl \
  $(MOCOA_FIE_FINAL_SDC) $(dir $(MOCOA_FIE_FINAL_SDC))mocoa_fie.shift.sdc
	$(call mocoa_fie_stage,final_func,env MOCOA_FIE_MODE=func MOCOA_FIE_SDC=$(MOCOA_FIE_FINAL_SDC) $(ROUTER_RUN) \
	  $(MOCOA_FIE_FLOW)/final_report.tcl)
	$(call mocoa_fie_stage,final_shift,env MOCOA_FIE_MODE=shift MOCOA_FIE_SDC=$(MOCOA_FIE_FINAL_SDC) $(ROUTER_RUN) \
	  $(MOCOA_FIE_FLOW)/final_report.tcl)
	@grep -h '^final' $(MOCOA_FIE_LOGS)/final_func.log $(MOCOA_FIE_LOGS)/final_shift.log | tee $@

# GDS, merged with the kit's cells and the tile's GDS; the kit has no layout for the SRAMs
FIE_TILE_GDS ?= build/fie_tile/views/fie_tile.gds

$(MOCOA_FIE_BUILD)/mocoa_fie.gds: $(MOCOA_FIE_BUILD)/final.def $(FIE_TILE_GDS) $(FIE_TILE_LEF) $(MOCOA_FIE_FLOW)/stream.py
	$(call mocoa_fie_stage,gds,klayout -zz -r $(MOCOA_FIE_FLOW)/stream.py -rd def=$< -rd gds=$@ \
	  -rd tile_lef=$(FIE_TILE_LEF) -rd tile_gds=$(FIE_TILE_GDS))
	@grep '^stream' $(MOCOA_FIE_LOGS)/gds.log

# Picture of the routed top
$(MOCOA_FIE_BUILD)/reports/routed.png: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_FLOW)/picture.tcl
	$(call mocoa_fie_stage,picture_routed,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  MOCOA_FIE_PICTURE_DEF=final.def $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/picture.tcl)

# Hand-off views of the routed top: LEF, and Liberty at each corner in a session of its own, from the
# functional SDC without its driving cells. The netlist and SPEF are final.v and final.spef.
MOCOA_FIE_VIEWS := $(MOCOA_FIE_BUILD)/views/mocoa_fie.lef $(MOCOA_FIE_BUILD)/views/mocoa_fie_slow.lib \
  $(MOCOA_FIE_BUILD)/views/mocoa_fie_typical.lib $(MOCOA_FIE_BUILD)/views/mocoa_fie_fast.lib

$(MOCOA_FIE_VIEWS) &: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_BUILD)/final.spef $(MOCOA_FIE_FLOW)/views.tcl \
  $(MOCOA_FIE_COMMON) $(MOCOA_FIE_FINAL_SDC) $(FIE_TILE_LIB) $(FIE_TILE_TYPICAL_LIB) $(FIE_TILE_FAST_LIB)
	@mkdir -p $(MOCOA_FIE_BUILD)/views
	grep -v '^set_driving_cell' $(MOCOA_FIE_FINAL_SDC) > $(MOCOA_FIE_BUILD)/views/mocoa_fie.views.sdc
	$(call mocoa_fie_stage,views_slow,env VIEWS_CORNER=slow $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_typical,env VIEWS_CORNER=typical $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)
	$(call mocoa_fie_stage,views_fast,env VIEWS_CORNER=fast $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/views.tcl)

views-mocoa_fie: $(MOCOA_FIE_VIEWS)

# Flat timing: the routed top with every tile's netlist and parasitics, each mode and corner in a session
# of its own. Every session runs, and any negative slack fails the target. Two bad inputs must fail it: the
# top's netlist with its hold cells made plain buffers, and the tile's parasitics cut short.
MOCOA_FIE_FLAT := $(MOCOA_FIE_BUILD)/flat
FIE_TILE_ROUTED_NETLIST ?= build/fie_tile/views/fie_tile.v
FIE_TILE_SPEF ?= build/fie_tile/views/fie_tile.spef

define mocoa_fie_flat_timing
	$(MOCOA_FIE_ENV) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(3) FLAT_TOP_NETLIST=$(4) \
	  FLAT_TOP_SPEF=$(MOCOA_FIE_BUILD)/final.spef FLAT_TILE_NETLIST=$(FIE_TILE_ROUTED_NETLIST) FLAT_TILE_SPEF=$(5) \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) $(MOCOA_FIE_FLOW)/flat_timing.tcl
endef

# The tile's netlist is written with its parasitics.
flat-timing-mocoa_fie: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_BUILD)/final.spef $(FIE_TILE_SPEF) \
  $(MOCOA_FIE_FLOW)/flat_timing.tcl
	@mkdir -p $(MOCOA_FIE_FLAT)/fault
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(call mocoa_fie_flat_timing,$$mode,$$corner,$(MOCOA_FIE_FLAT),$(MOCOA_FIE_BUILD)/final.v,$(FIE_TILE_SPEF)) \
	      > $(MOCOA_FIE_FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	    grep -h '^flat \|^Error' $(MOCOA_FIE_FLAT)/$${mode}_$$corner.log; \
	  done; \
	done; \
	test $$failed -eq 0
	@sed -E 's/^( *)HB[0-9]xp67_ASAP7_75t_(R|L|SL) /\1BUFx2_ASAP7_75t_R /' $(MOCOA_FIE_BUILD)/final.v \
	  > $(MOCOA_FIE_FLAT)/fault/no_hold_cells.v
	@! $(call mocoa_fie_flat_timing,func,fast,$(MOCOA_FIE_FLAT)/fault,$(MOCOA_FIE_FLAT)/fault/no_hold_cells.v,$(FIE_TILE_SPEF)) \
	  > $(MOCOA_FIE_FLAT)/fault/no_hold_cells.log 2>&1
	@grep -q 'negative slack in mode func at the fast corner' $(MOCOA_FIE_FLAT)/fault/no_hold_cells.log \
	  || { echo "fault case: hold cells made buffers did not fail on slack"; exit 1; }
	@awk '/^\*D_NET/ { nets++ } nets <= 1000' $(FIE_TILE_SPEF) > $(MOCOA_FIE_FLAT)/fault/short.spef
	@! $(call mocoa_fie_flat_timing,func,slow,$(MOCOA_FIE_FLAT)/fault,$(MOCOA_FIE_BUILD)/final.v,$(MOCOA_FIE_FLAT)/fault/short.spef) \
	  > $(MOCOA_FIE_FLAT)/fault/short_spef.log 2>&1
	@grep -q 'loads without parasitics' $(MOCOA_FIE_FLAT)/fault/short_spef.log \
	  || { echo "fault case: a tile's parasitics cut short did not fail"; exit 1; }
	@echo "flat timing: every mode and corner met; both fault cases failed as they must"

# Whole sign-off of the routed top
# It needs up to 36 GB, so only one runs on the machine at a time. The tile's own whole run must have
# passed on the same GDS first.
# Only SIGNOFF PASS passes the target: an open verdict exits 0 too.
signoff-mocoa_fie: $(MOCOA_FIE_BUILD)/mocoa_fie.gds $(MOCOA_FIE_BUILD)/final.def
	@mkdir -p build/signoff
	taskset -c $(MOCOA_FIE_CPUS) signoff run $(MOCOA_FIE_SIGNOFF) $(SIGNOFF_FLAGS) 2>&1 | tee $(MOCOA_FIE_SIGNOFF_LOG); \
	  test $${PIPESTATUS[0]} -eq 0 && tail -n 1 $(MOCOA_FIE_SIGNOFF_LOG) | grep -q '^SIGNOFF PASS'

# Picture of the placement
$(MOCOA_FIE_BUILD)/reports/placed.png: $(MOCOA_FIE_BUILD)/placed.def $(MOCOA_FIE_FLOW)/picture.tcl
	$(call mocoa_fie_stage,picture,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  $(OPENROAD) -no_splash -exit $(MOCOA_FIE_FLOW)/picture.tcl)

place-mocoa_fie: $(MOCOA_FIE_BUILD)/placed.def $(MOCOA_FIE_BUILD)/constraints.passed
picture-mocoa_fie: $(MOCOA_FIE_BUILD)/reports/placed.png
route-trial-mocoa_fie: $(MOCOA_FIE_BUILD)/reports/route_trial_summary.rpt
cts-mocoa_fie: $(MOCOA_FIE_BUILD)/cts.odb $(MOCOA_FIE_BUILD)/reports/clock_cts.txt
route-mocoa_fie: $(MOCOA_FIE_BUILD)/final.def $(MOCOA_FIE_BUILD)/reports/clock_final.txt \
  $(MOCOA_FIE_BUILD)/reports/final_timing.txt
gds-mocoa_fie: $(MOCOA_FIE_BUILD)/mocoa_fie.gds $(MOCOA_FIE_BUILD)/reports/routed.png

.PHONY: views-mocoa_fie flat-timing-mocoa_fie place-mocoa_fie check-mocoa_fie picture-mocoa_fie route-trial-mocoa_fie cts-mocoa_fie route-mocoa_fie \
  gds-mocoa_fie signoff-mocoa_fie
