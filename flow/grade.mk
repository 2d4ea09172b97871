# Speed grade 2.0: both levels laid out anew at 833 ps by the released flows, in folders of their own under
# build/2.0, from the grade's constraints. A target NAME-fie_tile-2.0 runs the tile's target NAME-fie_tile there.

GRADE_LAYOUT := build/2.0
GRADE_CONSTRAINTS := constraints/2.0
GRADE_TILE ?= $(GRADE_LAYOUT)/fie_tile
GRADE_TILE_SYNTH ?= $(GRADE_LAYOUT)/synth
GRADE_TILE_VARS := FIE_TILE_BUILD=$(GRADE_TILE) FIE_TILE_SDC=$(GRADE_CONSTRAINTS)/fie_tile.func.sdc \
  FIE_TILE_NETLIST=$(GRADE_TILE_SYNTH)/fie_tile/fie_tile.v SYNTH_BUILD=$(GRADE_TILE_SYNTH) \
  CONSTRAINTS=$(GRADE_CONSTRAINTS) FIE_TILE_GRADE_SETTINGS=flow/fie_tile/settings-2.0.tcl \
  FIE_TILE_SIGNOFF=signoff/fie_tile-2.0.toml FIE_TILE_SPARE_PLAN=build/2.0/spares/fie_tile.tcl

# Sign-off reads the tile's design file of the grade, which the grade's source tree gives.
%-fie_tile-2.0: FORCE $(GRADE_BUILD)/fie_tile.json
	@$(MAKE) --no-print-directory $(GRADE_TILE_VARS) $*-fie_tile

# Top: synthesis of the grade's sources against the tile's slow view, with fie_revision a black box and the
# REVISION ties in its place, then the released flow in the grade's folder. A target NAME-mocoa_fie-2.0 runs
# the top's target NAME-mocoa_fie there.
GRADE_SOURCES ?= $(GRADE_BUILD)/design.json
GRADE_TOP_REVISION ?= $(GRADE_REVISION)
GRADE_TOP := $(GRADE_LAYOUT)/mocoa_fie
GRADE_TOP_SPARE_PLAN ?= build/2.0/spares/mocoa_fie.tcl
GRADE_TOP_SYNTH := $(GRADE_LAYOUT)/synth/top
GRADE_TILE_VIEWS ?= $(GRADE_TILE)/views
GRADE_TOP_VARS := MOCOA_FIE_BUILD=$(GRADE_TOP) MOCOA_FIE_NETLIST=$(GRADE_TOP_SYNTH)/mocoa_fie_ties.v \
  MOCOA_FIE_SDC=$(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc FIE_TILE_LEF=$(GRADE_TILE_VIEWS)/fie_tile.lef \
  FIE_TILE_LIB=$(GRADE_TILE_VIEWS)/fie_tile_slow.lib FIE_TILE_GDS=$(GRADE_TILE_VIEWS)/fie_tile.gds \
  FIE_TILE_ROUTED_NETLIST=$(GRADE_TILE_VIEWS)/fie_tile.v FIE_TILE_SPEF=$(GRADE_TILE_VIEWS)/fie_tile.spef \
  MOCOA_FIE_SIGNOFF=signoff/mocoa_fie-2.0.toml MOCOA_FIE_SPARE_PLAN=$(GRADE_TOP_SPARE_PLAN) \
  MOCOA_FIE_GRADE_SETTINGS=flow/mocoa_fie/settings-2.0.tcl

grade_top_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(GRADE_SOURCES))

$(GRADE_TOP_SYNTH)/synth.stamp: FORCE $(GRADE_SOURCES) $(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc tools/synth.tcl \
  $(GRADE_TILE_VIEWS)/fie_tile_slow.lib
	$(content_stamp)

$(GRADE_TOP_SYNTH)/mocoa_fie.v: $(GRADE_TOP_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile blackbox=fie_revision macro_lib=$(GRADE_TILE_VIEWS)/fie_tile_slow.lib \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(grade_top_rtl))

$(GRADE_TOP_SYNTH)/mocoa_fie_ties.v: $(GRADE_TOP_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py ties $< $@ $(GRADE_TOP_REVISION)

# The top of 2.0 takes the signal pins of the released top, which releases 1.1 to 1.2.1 kept as they were.
GRADE_PINS_FROM ?= $(MOCOA_FIE_BUILD)/placed.def

%-mocoa_fie-2.0: FORCE $(GRADE_PINS_FROM) $(GRADE_BUILD)/design.json
	@$(MAKE) --no-print-directory $(GRADE_TILE_VARS) $(GRADE_TOP_VARS) MOCOA_FIE_PINS_FROM=$(GRADE_PINS_FROM) \
	  $*-mocoa_fie

# Feasibility: the sources of release 1.2.1, synthesized and placed at 833 ps against the views of the tile of
# 2.0 after its clock tree
GRADE_STUDY_VARS := GRADE_LAYOUT=$(GRADE_LAYOUT)/study GRADE_TILE=$(GRADE_TILE) GRADE_TILE_SYNTH=$(GRADE_TILE_SYNTH) \
  GRADE_SOURCES=$(METAL_BUILD)/design.json \
  GRADE_TOP_REVISION=$(METAL_REVISION) GRADE_TOP_SPARE_PLAN= GRADE_TILE_VIEWS=$(GRADE_TILE)/views_cts

%-mocoa_fie-study: FORCE $(METAL_BUILD)/design.json $(GRADE_PINS_FROM)
	@$(MAKE) --no-print-directory $(GRADE_STUDY_VARS) GRADE_PINS_FROM=$(GRADE_PINS_FROM) $*-mocoa_fie-2.0

# Path classes of the 200 worst setup paths at SS, on the placed and on the clocked databases of each level:
# those of the study, and the clocked ones of the layouts of 2.0 after the study's fixes
# $(call grade_paths,LEVEL,DATABASE,SDC,NAME,SETTINGS)
define grade_paths
	@mkdir -p $(GRADE_PATHS)
	@SIGNOFF_MODE=func PATHS_LEVEL=$(1) PATHS_DB=$(2) PATHS_SDC=$(3) PATHS_OUT=$(GRADE_PATHS)/$(4).csv PATHS_COUNT=200 \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 FIE_TILE_LIB=$(GRADE_PATHS_TILE_LIB) $(5) \
	  taskset -c $(MOCOA_FIE_CPUS) $(ROUTER_RUN) flow/common/path_classes.tcl > $(GRADE_PATHS)/$(4).log 2>&1 \
	  || { tail -20 $(GRADE_PATHS)/$(4).log; exit 1; }
	@sed -n 's/^paths /$(4): /p' $(GRADE_PATHS)/$(4).log
endef

GRADE_STUDY_TOP := $(GRADE_LAYOUT)/study/mocoa_fie
GRADE_TILE_SDC := $(GRADE_CONSTRAINTS)/fie_tile.func.sdc
GRADE_TOP_SDC := $(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc

study-paths: GRADE_PATHS := $(GRADE_LAYOUT)/study/paths
study-paths: GRADE_PATHS_TILE_LIB := $(GRADE_TILE)/views_cts/fie_tile_slow.lib
study-paths: flow/common/path_classes.tcl
	$(call grade_paths,fie_tile,$(GRADE_TILE)/6_place.odb,$(GRADE_TILE_SDC),tile_placed,)
	$(call grade_paths,fie_tile,$(GRADE_TILE)/7_cts.odb,$(GRADE_TILE_SDC),tile_clocked,PATHS_PROPAGATED=1)
	$(call grade_paths,mocoa_fie,$(GRADE_STUDY_TOP)/placed.odb,$(GRADE_TOP_SDC),top_placed,)
	$(call grade_paths,mocoa_fie,$(GRADE_STUDY_TOP)/cts.odb,$(GRADE_TOP_SDC),top_clocked,PATHS_PROPAGATED=1)

grade-paths: GRADE_PATHS := $(GRADE_LAYOUT)/paths
grade-paths: GRADE_PATHS_TILE_LIB := $(GRADE_TILE_VIEWS)/fie_tile_slow.lib
grade-paths: flow/common/path_classes.tcl
	$(call grade_paths,fie_tile,$(GRADE_TILE)/7_cts.odb,$(GRADE_TILE_SDC),tile_clocked,PATHS_PROPAGATED=1)
	$(call grade_paths,mocoa_fie,$(GRADE_TOP)/cts.odb,$(GRADE_TOP_SDC),top_clocked,PATHS_PROPAGATED=1)

.PHONY: study-paths grade-paths

# Grid study: the placed tile of 2.0 on its own grid and on the grid of 1.2.1 (the release's settings), each
# at the power of one fixed input activity, so that the two drops compare
GRADE_GRID_STUDY := $(GRADE_LAYOUT)/study/tile_grid_1.2.1

study-grid: flow/fie_tile/ir_estimate.tcl
	@$(MAKE) --no-print-directory FIE_TILE_BUILD=$(GRADE_GRID_STUDY) FIE_TILE_SDC=$(GRADE_TILE_SDC) \
	  FIE_TILE_NETLIST=$(GRADE_TILE_SYNTH)/fie_tile/fie_tile.v SYNTH_BUILD=$(GRADE_TILE_SYNTH) \
	  CONSTRAINTS=$(GRADE_CONSTRAINTS) place-fie_tile
	@for database in $(GRADE_TILE)/6_place.odb $(GRADE_GRID_STUDY)/6_place.odb; do \
	  IR_ESTIMATE_DB=$$database FIE_TILE_SDC=$(GRADE_TILE_SDC) taskset -c $(FIE_TILE_CPUS) $(ROUTER_RUN) \
	    flow/fie_tile/ir_estimate.tcl > $$database.ir.log 2>&1 || { tail -20 $$database.ir.log; exit 1; }; \
	  echo "$$database: $$(grep -h '^Total  \|^Net \|^Percentage drop' $$database.ir.log | tr -s ' ' | tr '\n' ' ')"; \
	done

.PHONY: study-grid
