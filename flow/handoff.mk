# Hand-off set of the top for SoC integration, from the routed levels in the build folder
# The set is read back at the end as the SoC team reads it, and then damaged on purpose, which must fail.

HANDOFF_DIR ?= build/handoff
# The routed levels of the set, their sign-off runs and constraints: the released ones, unless the Makefile
# names others
HANDOFF_TOP_BUILD ?= $(MOCOA_FIE_BUILD)
HANDOFF_TOP_RUN ?= mocoa_fie
HANDOFF_TILE_BUILD ?= $(FIE_TILE_BUILD)
HANDOFF_TILE_RUN ?= fie_tile
HANDOFF_CONSTRAINTS ?= constraints
# The read-back's finding on the fault case's bound with the reference register's arrival left in, for
# constraints that hold a bound to outputs that ignores clock latency
HANDOFF_BOUND_FAULT ?=

# Only runs under the release bars stand behind a set for hand-off. HANDOFF_RELEASE= builds and reads back
# a set from development runs.
HANDOFF_RELEASE ?= --release

HANDOFF_TILE_VIEWS := $(addprefix $(HANDOFF_TILE_BUILD)/views/,fie_tile.lef fie_tile_slow.lib fie_tile_typical.lib \
  fie_tile_fast.lib)
HANDOFF_LEVELS := --level $(HANDOFF_TOP_RUN) --level $(HANDOFF_TILE_RUN)
HANDOFF_SET := $(HANDOFF_DIR)/set
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CPUS ?= 0-3
HANDOFF_PIN := taskset -c $(HANDOFF_CPUS)

define handoff_copy
	@mkdir -p $(@D)
	cp $(or $(1),$<) $@
endef

# Routed top: GDS with the tiles merged, LEF, Liberty at each corner, netlist and parasitics
HANDOFF_TOP := $(addprefix $(HANDOFF_SET)/mocoa_fie/,$(notdir $(MOCOA_FIE_VIEWS)))

$(HANDOFF_TOP): $(HANDOFF_SET)/mocoa_fie/%: $(HANDOFF_TOP_BUILD)/views/%
	$(handoff_copy)

$(HANDOFF_SET)/mocoa_fie/mocoa_fie.gds: $(HANDOFF_TOP_BUILD)/mocoa_fie.gds
	$(handoff_copy)

# The fill stage writes the netlist with the DEF.
$(HANDOFF_SET)/mocoa_fie/mocoa_fie.v: $(HANDOFF_TOP_BUILD)/final.def
	$(call handoff_copy,$(HANDOFF_TOP_BUILD)/final.v)

$(HANDOFF_SET)/mocoa_fie/mocoa_fie.spef: $(HANDOFF_TOP_BUILD)/final.spef
	$(handoff_copy)

HANDOFF_TOP += $(addprefix $(HANDOFF_SET)/mocoa_fie/,mocoa_fie.gds mocoa_fie.v mocoa_fie.spef)

# Stand-alone constraints, one file for each mode and corner
# Each counts the port budgets from the clock pins with the registers' clock arrival at its corner, measured
# on the routed tree with its parasitics by the timer that sign-off uses. The log lines give those arrivals.
HANDOFF_SDC := $(foreach mode,func shift,$(foreach corner,slow typical fast, \
  $(HANDOFF_SET)/mocoa_fie/mocoa_fie.$(mode).$(corner).sdc))

# The files are remade when the content of their inputs changes, not when the routed top is written again alike.
$(HANDOFF_DIR)/sdc.stamp: FORCE $(HANDOFF_TOP_BUILD)/final.def $(HANDOFF_TOP_BUILD)/final.spef \
  $(MOCOA_FIE_FLOW)/handoff_sdc.tcl $(MOCOA_FIE_COMMON) $(HANDOFF_CONSTRAINTS)/mocoa_fie.func.sdc \
  $(HANDOFF_CONSTRAINTS)/mocoa_fie.shift.sdc $(HANDOFF_TILE_VIEWS)
	$(content_stamp)

$(HANDOFF_SDC): $(HANDOFF_SET)/mocoa_fie/mocoa_fie.%.sdc: $(HANDOFF_DIR)/sdc.stamp
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@echo "handoff constraints $*"
	@$(MOCOA_FIE_ENV) MOCOA_FIE_SDC=$(HANDOFF_CONSTRAINTS)/mocoa_fie.func.sdc \
	  FIE_TILE_LEF=$(HANDOFF_TILE_BUILD)/views/fie_tile.lef \
	  FIE_TILE_LIB=$(HANDOFF_TILE_BUILD)/views/fie_tile_slow.lib MOCOA_FIE_RESULTS=$(HANDOFF_TOP_BUILD) HANDOFF_MODE=$(basename $*) HANDOFF_CORNER=$(subst .,,$(suffix $*)) HANDOFF_SDC=$@ \
	  HANDOFF_WRITTEN_SDC=$(HANDOFF_LOGS)/written.$*.sdc \
	  $(HANDOFF_PIN) $(OPENROAD) -threads 4 -no_splash -exit $(MOCOA_FIE_FLOW)/handoff_sdc.tcl \
	  > $(HANDOFF_LOGS)/sdc.$*.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/sdc.$*.log; exit 1; }
	@grep '^handoff' $(HANDOFF_LOGS)/sdc.$*.log

# Tile: views for a rebuild at the top, and the slice-placement script with the project files it sources
HANDOFF_TILE := $(addprefix $(HANDOFF_SET)/fie_tile/,fie_tile.gds fie_tile.lef fie_tile_slow.lib fie_tile_typical.lib \
  fie_tile_fast.lib fie_tile.v fie_tile.spef)

$(HANDOFF_TILE): $(HANDOFF_SET)/fie_tile/%: $(HANDOFF_TILE_BUILD)/views/%
	$(handoff_copy)

tcl_sources = $(wildcard $(shell sed -n 's/^[[:space:]]*source[[:space:]]\{1,\}\([^[:space:]]*\).*/\1/p' $(1)))
HANDOFF_SLICE_FILES := $(FIE_TILE_FLOW)/slices.tcl $(call tcl_sources,$(FIE_TILE_FLOW)/slices.tcl)
HANDOFF_SLICES := $(addprefix $(HANDOFF_SET)/fie_tile/,$(sort $(HANDOFF_SLICE_FILES) \
  $(call tcl_sources,$(HANDOFF_SLICE_FILES))))

$(HANDOFF_SLICES): $(HANDOFF_SET)/fie_tile/%: %
	$(handoff_copy)

# Manifest
# It is written on every run, since the commit and the sign-off verdicts change without a file of the set.
HANDOFF_FILES := $(HANDOFF_TOP) $(HANDOFF_SDC) $(HANDOFF_TILE) $(HANDOFF_SLICES)

$(HANDOFF_SET)/manifest.txt: FORCE $(HANDOFF_FILES) scripts/check_handoff.py
	$(HANDOFF_PIN) python3 scripts/check_handoff.py manifest $(HANDOFF_LEVELS) $(HANDOFF_RELEASE) $(HANDOFF_SET) \
	  $(HANDOFF_FILES)

# Read-back, and its fault case on a damaged copy of the set
HANDOFF_CHECK := $(HANDOFF_PIN) python3 scripts/check_handoff.py check $(HANDOFF_LEVELS) $(HANDOFF_RELEASE) \
  --constraints $(HANDOFF_CONSTRAINTS)
HANDOFF_FAULT := $(HANDOFF_DIR)/fault
HANDOFF_FAULT_MESSAGES := 'FAIL manifest: $(HANDOFF_TOP_RUN) has no SIGNOFF PASS' \
  $(if $(HANDOFF_RELEASE),'FAIL manifest: $(HANDOFF_TILE_RUN) ran without the release bars') \
  'FAIL manifest: fie_tile/fie_tile\.spef is listed but missing' \
  'FAIL pins: apb_psel is output in mocoa_fie_typical\.lib and input in the netlist' \
  'FAIL pins: mocoa_fie\.lef can.t be read' \
  'FAIL sdc mocoa_fie\.shift\.typical\.sdc: warning while read: .*axi_rdata\[256\]' \
  'FAIL sdc mocoa_fie\.func\.fast\.sdc: output ports? missing set_output_delay frame_done' \
  'FAIL sdc mocoa_fie\.shift\.fast\.sdc: unconstrained endpoints ' \
  'FAIL slack func slow: frame_start setup slack' \
  'FAIL gds: HB1xp67_ASAP7_75t_R has [0-9]+ instances in the netlist and [0-9]+ in the GDS' \
  'FAIL gds: tile cell fie_tile has no layout' $(HANDOFF_BOUND_FAULT)

define handoff_fault_case
	@echo "handoff fault case"
	@rm -rf $(HANDOFF_FAULT)
	@$(HANDOFF_PIN) python3 tests/cases/handoff_faults.py $(HANDOFF_SET) $(HANDOFF_FAULT)/set
	@! $(HANDOFF_CHECK) $(HANDOFF_FAULT)/set --work $(HANDOFF_FAULT)/check > $(HANDOFF_FAULT)/check.log 2>&1
	@grep -E '^(FAIL|read-back)' $(HANDOFF_FAULT)/check.log
	@for fault in $(HANDOFF_FAULT_MESSAGES); do \
	  grep -qE "$$fault" $(HANDOFF_FAULT)/check.log || { echo "fault case: '$$fault' passed"; exit 1; }; \
	done
	@echo "handoff fault case: every damage failed the read-back"
endef

handoff: $(HANDOFF_SET)/manifest.txt
	@echo "handoff read-back"
	@$(HANDOFF_CHECK) $(HANDOFF_SET) --work $(HANDOFF_LOGS)/check > $(HANDOFF_LOGS)/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|read-back)' $(HANDOFF_LOGS)/check.log; exit $$status
	$(handoff_fault_case)

# The fault case alone, on a set already built
handoff-faults: $(HANDOFF_SET)/manifest.txt
	$(handoff_fault_case)

.PHONY: handoff handoff-faults
