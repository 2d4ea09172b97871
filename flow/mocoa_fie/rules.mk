# mocoa_fie: floorplan, power grid, pins and global placement
# Included by the top Makefile. The router and synthesis commands come from tools/tools.mk.

MOCOA_FIE_BUILD ?= build/mocoa_fie
MOCOA_FIE_NETLIST ?= build/synth/mocoa_fie/mocoa_fie.v
FIE_TILE_LEF ?= build/fie_tile/views/fie_tile.lef
FIE_TILE_LIB ?= build/fie_tile/views/fie_tile_slow.lib
MOCOA_FIE_CPUS ?= 0-3
MOCOA_FIE_DENSITY ?= 0.60
OPENROAD ?= openroad

MOCOA_FIE_FLOW := flow/mocoa_fie
MOCOA_FIE_LOGS := $(MOCOA_FIE_BUILD)/logs
MOCOA_FIE_ENV := PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  MOCOA_FIE_RESULTS=$(MOCOA_FIE_BUILD) \
  MOCOA_FIE_REPORTS=$(MOCOA_FIE_BUILD)/reports \
  MOCOA_FIE_NETLIST=$(MOCOA_FIE_NETLIST) \
  MOCOA_FIE_SDC=constraints/mocoa_fie.func.sdc \
  MOCOA_FIE_DENSITY=$(MOCOA_FIE_DENSITY) \
  FIE_TILE_LEF=$(FIE_TILE_LEF) \
  FIE_TILE_LIB=$(FIE_TILE_LIB) \
  THREADS=4

# Each stage runs on four pinned cores and keeps its log and its time.
define mocoa_fie_stage
	@mkdir -p $(MOCOA_FIE_LOGS) $(MOCOA_FIE_BUILD)/reports
	@echo "mocoa_fie $(1)"
	@$(MOCOA_FIE_ENV) /usr/bin/time -f "$(1): %e s, %M kB" -o $(MOCOA_FIE_LOGS)/$(1).time \
	  taskset -c $(MOCOA_FIE_CPUS) $(2) > $(MOCOA_FIE_LOGS)/$(1).log 2>&1 \
	  || { tail -20 $(MOCOA_FIE_LOGS)/$(1).log; exit 1; }
	@cat $(MOCOA_FIE_LOGS)/$(1).time
endef

MOCOA_FIE_COMMON := $(MOCOA_FIE_FLOW)/libraries.tcl $(MOCOA_FIE_FLOW)/rules.mk

$(MOCOA_FIE_BUILD)/floorplan.odb: $(MOCOA_FIE_FLOW)/floorplan.tcl $(MOCOA_FIE_COMMON) \
  $(MOCOA_FIE_NETLIST) $(FIE_TILE_LEF) $(FIE_TILE_LIB) constraints/mocoa_fie.func.sdc
	$(call mocoa_fie_stage,floorplan,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/floorplan.tcl)

$(MOCOA_FIE_BUILD)/power.odb: $(MOCOA_FIE_FLOW)/power.tcl $(MOCOA_FIE_BUILD)/floorplan.odb
	$(call mocoa_fie_stage,power,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/power.tcl)

$(MOCOA_FIE_BUILD)/pins.odb: $(MOCOA_FIE_FLOW)/pins.tcl $(MOCOA_FIE_BUILD)/power.odb
	$(call mocoa_fie_stage,pins,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/pins.tcl)

$(MOCOA_FIE_BUILD)/placed.def: $(MOCOA_FIE_FLOW)/place.tcl $(MOCOA_FIE_BUILD)/pins.odb
	$(call mocoa_fie_stage,place,$(ROUTER_RUN) $(MOCOA_FIE_FLOW)/place.tcl)

# Constraint gaps and names that match nothing fail the flow in either mode.
$(MOCOA_FIE_BUILD)/reports/constraints.ok: $(MOCOA_FIE_FLOW)/constraints.tcl $(MOCOA_FIE_BUILD)/placed.def \
  constraints/mocoa_fie.func.sdc constraints/mocoa_fie.shift.sdc
	$(call mocoa_fie_stage,constraints_func,env MOCOA_FIE_MODE=func $(OPENROAD) -exit $(MOCOA_FIE_FLOW)/constraints.tcl)
	$(call mocoa_fie_stage,constraints_shift,env MOCOA_FIE_MODE=shift $(OPENROAD) -exit $(MOCOA_FIE_FLOW)/constraints.tcl)
	touch $@

$(MOCOA_FIE_BUILD)/reports/floorplan.ok: scripts/check_floorplan_top.tcl $(MOCOA_FIE_BUILD)/placed.def
	$(call mocoa_fie_stage,check_floorplan,$(OPENROAD) -exit scripts/check_floorplan_top.tcl)
	touch $@

$(MOCOA_FIE_BUILD)/placed.png: $(MOCOA_FIE_FLOW)/picture.tcl $(MOCOA_FIE_BUILD)/placed.def
	$(call mocoa_fie_stage,picture,env QT_QPA_PLATFORM=offscreen MOCOA_FIE_PICTURE=$(abspath $@) \
	  $(OPENROAD) -exit $(MOCOA_FIE_FLOW)/picture.tcl)

# The case must make the floorplan check fail.
mocoa_fie-check-case: $(MOCOA_FIE_BUILD)/placed.def
	@mkdir -p $(MOCOA_FIE_LOGS)
	! $(MOCOA_FIE_ENV) MOCOA_FIE_CHECK_CASE=tests/cases/top_floorplan_faults.tcl \
	  $(OPENROAD) -exit scripts/check_floorplan_top.tcl > $(MOCOA_FIE_LOGS)/check_case.log 2>&1
	grep FAIL $(MOCOA_FIE_LOGS)/check_case.log

mocoa_fie-place: $(MOCOA_FIE_BUILD)/reports/constraints.ok $(MOCOA_FIE_BUILD)/reports/floorplan.ok
mocoa_fie-picture: $(MOCOA_FIE_BUILD)/placed.png

.PHONY: mocoa_fie-place mocoa_fie-picture mocoa_fie-check-case
