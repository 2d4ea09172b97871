# Speed grade 2.0: spare clusters and REVISION tie pairs placed by each level's placement, to eco/spares-2.0.json

GRADE_SPARES := build/2.0/spares
GRADE_SPARES_PLAN := eco/spares-2.0.json
GRADE_SPARES_REVISION ?= 0x020000
GRADE_SPARES_CHECKS := $(GRADE_SPARES)/checks
GRADE_SPARES_MACRO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef $(GRADE_TILE)/views/fie_tile.lef
GRADE_SPARES_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(GRADE_SPARES_MACRO_LEFS)

# Plan
# The plan is committed, so this is no part of the build. The top's sites avoid the busy channels of the routed
# top of 1.2.1, whose floorplan, macros and pins 2.0 keeps, and serve the registers of the placed and of the
# routed top of 2.0. The spares go in after the clock tree and its repairs with every other cell locked, so
# no register moves for them, and a plan made from a top of 2.0 holds for the top that it gives. The sites
# also keep off crowded rows of the routed top, whose cells are sized from the standard-cell LEF files.
GRADE_SPARES_TILE_PLACED ?= $(GRADE_TILE)/6_place.def
GRADE_SPARES_TOP_PLACED ?= $(GRADE_TOP)/placed.def
GRADE_SPARES_TOP_LATER ?= $(GRADE_TOP)/final.def
GRADE_SPARES_ROOM ?= $(GRADE_SPARES_TOP_LATER)
GRADE_SPARES_BUSY ?= $(METAL_TOP)/final.def

spares-plan-2.0:
	python3 eco/spare_sites.py --release 2.0 --busy $(GRADE_SPARES_BUSY) \
	  $(addprefix --registers ,$(GRADE_SPARES_TOP_LATER)) $(addprefix --room ,$(GRADE_SPARES_ROOM)) \
	  $(GRADE_SPARES_TILE_PLACED) $(GRADE_SPARES_TOP_PLACED) $(GRADE_SPARES_PLAN) $(GRADE_SPARES_LEFS)

# Plan of each level, for its placement
$(GRADE_SPARES)/fie_tile.tcl $(GRADE_SPARES)/mocoa_fie.tcl: $(GRADE_SPARES)/%.tcl: $(GRADE_SPARES_PLAN) \
  eco/spare_plan.py
	@mkdir -p $(@D)
	python3 eco/spare_plan.py $< $* $@

# The clock tree stage of a level reads its plan from SPARE_PLAN and runs again when the plan or the script
# changes.
ifneq ($(FIE_TILE_SPARE_PLAN),)
$(FIE_TILE_BUILD)/cts.stamp: $(FIE_TILE_SPARE_PLAN) flow/common/spares.tcl
$(FIE_TILE_BUILD)/7_cts.def: private export SPARE_PLAN = $(FIE_TILE_SPARE_PLAN)
endif

ifneq ($(MOCOA_FIE_SPARE_PLAN),)
$(MOCOA_FIE_BUILD)/cts.stamp: $(MOCOA_FIE_SPARE_PLAN) flow/common/spares.tcl
$(MOCOA_FIE_BUILD)/cts.odb: private export SPARE_PLAN = $(MOCOA_FIE_SPARE_PLAN)
endif

# Checks
# Both routed levels against the plan, then two faults that must fail: the top read as if it held the
# REVISION of 1.2.1, and the tile against a plan whose reach is cut to a third.
GRADE_SPARES_TILE_ROUTED ?= $(GRADE_TILE)/10_fill.def
GRADE_SPARES_TOP_ROUTED ?= $(GRADE_TOP)/final.def
GRADE_SPARES_FAULT_REVISION ?= $(METAL_REVISION)

check-spares-2.0: $(GRADE_SPARES_TILE_ROUTED) $(GRADE_SPARES_TOP_ROUTED) $(GRADE_SPARES_PLAN) scripts/check_spares.py
	@mkdir -p $(GRADE_SPARES_CHECKS)
	set -o pipefail; python3 scripts/check_spares.py --level fie_tile --plan $(GRADE_SPARES_PLAN) \
	  --def $(GRADE_SPARES_TILE_ROUTED) --lef $(GRADE_SPARES_LEFS) | tee $(GRADE_SPARES_CHECKS)/spares_fie_tile.log
	set -o pipefail; python3 scripts/check_spares.py --level mocoa_fie --plan $(GRADE_SPARES_PLAN) \
	  --def $(GRADE_SPARES_TOP_ROUTED) --revision $(GRADE_SPARES_REVISION) --lef $(GRADE_SPARES_LEFS) \
	  | tee $(GRADE_SPARES_CHECKS)/spares_mocoa_fie.log
	@! python3 scripts/check_spares.py --level mocoa_fie --plan $(GRADE_SPARES_PLAN) --def $(GRADE_SPARES_TOP_ROUTED) \
	  --revision $(GRADE_SPARES_FAULT_REVISION) --lef $(GRADE_SPARES_LEFS) > $(GRADE_SPARES_CHECKS)/fault_revision.log
	@grep -m 1 'FAIL revision' $(GRADE_SPARES_CHECKS)/fault_revision.log \
	  || { echo "fault case: the REVISION $(GRADE_SPARES_FAULT_REVISION) passed"; exit 1; }
	@python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); plan["max_distance_um"] /= 3; \
	  json.dump(plan, open(sys.argv[2], "w"))' $(GRADE_SPARES_PLAN) $(GRADE_SPARES_CHECKS)/reach_cut.json
	@! python3 scripts/check_spares.py --level fie_tile --plan $(GRADE_SPARES_CHECKS)/reach_cut.json \
	  --def $(GRADE_SPARES_TILE_ROUTED) --lef $(GRADE_SPARES_LEFS) > $(GRADE_SPARES_CHECKS)/fault_reach.log
	@grep -m 1 'FAIL reach' $(GRADE_SPARES_CHECKS)/fault_reach.log \
	  || { echo "fault case: the tile passed a reach of a third"; exit 1; }

.PHONY: spares-plan-2.0 check-spares-2.0
