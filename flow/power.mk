# Release 2.1: both levels laid out anew at 833 ps from the sources of 2.1, by the flows and constraints of
# speed grade 2.0, in folders of their own under build/2.1. A target NAME-fie_tile-2.1 runs the tile's target
# NAME-fie_tile there, and NAME-mocoa_fie-2.1 the top's.

POWER_LAYOUT := build/2.1
# The top of 2.1 has constraints of its own (constraints/2.1); the tile keeps those of speed grade 2.0.
POWER_CONSTRAINTS := constraints/2.1
POWER_TILE := $(POWER_LAYOUT)/fie_tile
POWER_TILE_SYNTH := $(POWER_LAYOUT)/synth
POWER_SPARES := $(POWER_LAYOUT)/spares
POWER_TILE_VARS := FIE_TILE_BUILD=$(POWER_TILE) FIE_TILE_SDC=$(GRADE_CONSTRAINTS)/fie_tile.func.sdc \
  FIE_TILE_NETLIST=$(POWER_TILE_SYNTH)/fie_tile/fie_tile.v SYNTH_BUILD=$(POWER_TILE_SYNTH) \
  CONSTRAINTS=$(GRADE_CONSTRAINTS) FIE_TILE_GRADE_SETTINGS=flow/fie_tile/settings-2.1.tcl \
  FIE_TILE_SIGNOFF=signoff/fie_tile-2.1.toml FIE_TILE_SPARE_PLAN=$(POWER_SPARES)/fie_tile.tcl

# The tile of 2.1 has sources of its own, so its synthesis and equivalence read them from the tree of 2.1
# and never the released ones.
POWER_TILE_SOURCES = FIE_TILE_RTL="$(power_tile_rtl)"

%-fie_tile-2.1: FORCE $(POWER_BUILD)/fie_tile.json
	@$(MAKE) --no-print-directory $(POWER_TILE_VARS) $(POWER_TILE_SOURCES) $*-fie_tile

# Slices, scan and chains on the routed tile of 2.1
check-fie_tile-routed-2.1: FORCE $(POWER_BUILD)/fie_tile.json
	@$(MAKE) --no-print-directory $(POWER_TILE_VARS) $(POWER_TILE_SOURCES) check-fie_tile-routed

.PHONY: check-fie_tile-routed-2.1

# Spare plan, placed after each level's clock tree
# The kinds, shares and reach of 2.0, on sites for the registers of 2.1 (eco/spares-2.1.json). The tile's sites
# are those of 2.0. At the top, 13 registers of the broadcast's branches lay up to 66.7 um from the sites of
# 2.0 against the 42 um reach. The plan is committed and made by make spares-plan-2.1 from the placed and
# routed layouts of 2.1; since the spares go in after the tree with every other cell locked, no register
# moves for them, and the plan holds for the layout that it gives.
POWER_SPARES_PLAN := eco/spares-2.1.json

spares-plan-2.1:
	python3 eco/spare_sites.py --release 2.0 --busy $(GRADE_SPARES_BUSY) --registers $(POWER_TOP)/final.def \
	  --room $(POWER_TOP)/final.def $(POWER_TILE)/6_place.def $(POWER_TOP)/placed.def $(POWER_SPARES_PLAN) \
	  $(GRADE_SPARES_LEFS:$(GRADE_TILE)/%=$(POWER_TILE)/%)

.PHONY: spares-plan-2.1

$(POWER_SPARES)/fie_tile.tcl $(POWER_SPARES)/mocoa_fie.tcl: $(POWER_SPARES)/%.tcl: $(POWER_SPARES_PLAN) \
  eco/spare_plan.py
	@mkdir -p $(@D)
	python3 eco/spare_plan.py $< $* $@

# Top: synthesis of the sources of 2.1 against the slow view of the tile of 2.1, with fie_revision a black
# box and the REVISION ties in its place
# The top is laid out from the sources and constraints of 2.1 as first released, without
# eco/fixes-2.1.patch and constraints/2.1, which gives its routed top of 9413b7e up to detailed route. The
# ECO stage (eco/reset_valids.tcl) then adds the gates that the patch adds to the top's RTL, on the
# constraints of 2.1, which the finished top keeps. Sign-off proves the result equal to the patched sources.
POWER_TOP := $(POWER_LAYOUT)/mocoa_fie
POWER_TOP_SYNTH := $(POWER_LAYOUT)/synth/top
POWER_LAYOUT_SYNTH := $(POWER_LAYOUT)/synth/layout
POWER_TILE_VIEWS := $(POWER_TILE)/views
POWER_TOP_VARS := MOCOA_FIE_BUILD=$(POWER_TOP) MOCOA_FIE_NETLIST=$(POWER_LAYOUT_SYNTH)/mocoa_fie_ties.v \
  MOCOA_FIE_ECO=eco/reset_valids.tcl MOCOA_FIE_SDC=$(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc \
  MOCOA_FIE_FINAL_SDC=$(POWER_CONSTRAINTS)/mocoa_fie.func.sdc FIE_TILE_LEF=$(POWER_TILE_VIEWS)/fie_tile.lef \
  FIE_TILE_LIB=$(POWER_TILE_VIEWS)/fie_tile_slow.lib FIE_TILE_GDS=$(POWER_TILE_VIEWS)/fie_tile.gds \
  FIE_TILE_ROUTED_NETLIST=$(POWER_TILE_VIEWS)/fie_tile.v FIE_TILE_SPEF=$(POWER_TILE_VIEWS)/fie_tile.spef \
  MOCOA_FIE_SIGNOFF=signoff/mocoa_fie-2.1.toml MOCOA_FIE_SPARE_PLAN=$(POWER_SPARES)/mocoa_fie.tcl \
  MOCOA_FIE_GRADE_SETTINGS=flow/mocoa_fie/settings-2.1.tcl

power_top_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_BUILD)/design.json)

# The tree's stamp holds the patch, so that a change of the top's RTL synthesizes again.
$(POWER_TOP_SYNTH)/synth.stamp: FORCE $(POWER_BUILD)/design.json $(POWER_BUILD)/tree.stamp \
  $(POWER_CONSTRAINTS)/mocoa_fie.func.sdc tools/synth.tcl $(POWER_TILE_VIEWS)/fie_tile_slow.lib
	$(content_stamp)

# The sub-make of the top is given the tile's constraints folder, which the top's synthesis must not read, and
# which its prerequisites keep.
$(POWER_TOP_SYNTH)/mocoa_fie.v: private override CONSTRAINTS = $(POWER_CONSTRAINTS)

$(POWER_TOP_SYNTH)/mocoa_fie.v: $(POWER_TOP_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile blackbox=fie_revision macro_lib=$(POWER_TILE_VIEWS)/fie_tile_slow.lib \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(power_top_rtl))

$(POWER_TOP_SYNTH)/mocoa_fie_ties.v: $(POWER_TOP_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py ties $< $@ $(POWER_REVISION)

# The layout's sources: the patches of 2.1 but the fixes
POWER_LAYOUT_PATCHES := $(GRADE_PATCHES) eco/power.patch
POWER_LAYOUT_TREE := $(POWER_BUILD)/layout_tree

$(POWER_BUILD)/layout_tree.stamp: FORCE $(POWER_LAYOUT_PATCHES) $(ECO_SOURCES) eco/design_json.py
	$(content_stamp)

$(POWER_BUILD)/layout.json: $(POWER_BUILD)/layout_tree.stamp
	@rm -rf $(POWER_LAYOUT_TREE)
	@mkdir -p $(POWER_LAYOUT_TREE)
	@cp -r rtl tb model tests design.json $(POWER_LAYOUT_TREE)/
	@for patch in $(POWER_LAYOUT_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(POWER_LAYOUT_TREE) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(POWER_LAYOUT_TREE) $@

power_layout_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_BUILD)/layout.json)

$(POWER_LAYOUT_SYNTH)/synth.stamp: FORCE $(POWER_BUILD)/layout.json $(POWER_BUILD)/layout_tree.stamp \
  $(GRADE_CONSTRAINTS)/mocoa_fie.func.sdc tools/synth.tcl $(POWER_TILE_VIEWS)/fie_tile_slow.lib
	$(content_stamp)

$(POWER_LAYOUT_SYNTH)/mocoa_fie.v: $(POWER_LAYOUT_SYNTH)/synth.stamp
	$(call synthesize,mocoa_fie,blackbox=fie_tile blackbox=fie_revision macro_lib=$(POWER_TILE_VIEWS)/fie_tile_slow.lib \
	  $(addprefix macro_lib=,$(SRAM_LIBS)) $(power_layout_rtl))

$(POWER_LAYOUT_SYNTH)/mocoa_fie_ties.v: $(POWER_LAYOUT_SYNTH)/mocoa_fie.v eco/revision_ties.py
	python3 eco/revision_ties.py ties $< $@ $(POWER_REVISION)

# The ECO stage gives the layout the function of the patched sources, so it weighs their netlist too.
ifeq ($(MOCOA_FIE_ECO),eco/reset_valids.tcl)
$(MOCOA_FIE_BUILD)/eco.stamp: $(POWER_TOP_SYNTH)/mocoa_fie_ties.v
endif

# The top of 2.1 takes the signal pins of the top of 2.0, which kept those of the released top.
POWER_PINS_FROM ?= $(GRADE_TOP)/placed.def

%-mocoa_fie-2.1: FORCE $(POWER_PINS_FROM) $(POWER_BUILD)/design.json $(POWER_BUILD)/fie_tile.json \
  $(POWER_BUILD)/layout.json
	@$(MAKE) --no-print-directory $(POWER_TILE_VARS) $(POWER_TOP_VARS) $(POWER_TILE_SOURCES) \
	  MOCOA_FIE_PINS_FROM=$(POWER_PINS_FROM) $*-mocoa_fie

# Only the outermost make places the top of 2.0 for its pins. A make of 2.1 would pass it the tile sources
# of 2.1, and the tile of 2.0 would be synthesized again from them.
ifeq ($(origin MOCOA_FIE_BUILD),file)
$(GRADE_TOP)/placed.def:
	@$(MAKE) --no-print-directory place-mocoa_fie-2.0
endif

# The settings of 2.1 source those of 2.0, so each stage that reads them weighs that file too.
ifeq ($(FIE_TILE_GRADE_SETTINGS),flow/fie_tile/settings-2.1.tcl)
$(addprefix $(FIE_TILE_BUILD)/,floorplan.stamp scan.stamp slices.stamp pdn.stamp place.stamp cts.stamp \
  global_route.stamp route.stamp fill.stamp views.stamp reports/clock.txt): flow/fie_tile/settings-2.0.tcl
endif

ifeq ($(MOCOA_FIE_GRADE_SETTINGS),flow/mocoa_fie/settings-2.1.tcl)
$(addprefix $(MOCOA_FIE_BUILD)/,pins.stamp place.stamp constraints.stamp route_trial.stamp cts.stamp \
  global_route.stamp route.stamp views/mocoa_fie.lef): flow/mocoa_fie/settings-2.0.tcl
endif
