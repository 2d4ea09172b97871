# Unit benches of release 2.1
# Each bench runs the tile under test beside the tile of 2.0 on one stimulus. Each fault case is a patch to a
# copy of the sources under test that its bench must fail, on a mismatch.

UNITS_BUILD := build/units
UNITS_TILE := $(UNITS_BUILD)/tile_gating

# The tile under test comes from the tree of 2.1 where its rules are included, and from that of 2.0 otherwise.
UNITS_DUT_BUILD ?= $(if $(POWER_BUILD),$(POWER_BUILD),$(GRADE_BUILD))
UNITS_DUT_TREE ?= $(UNITS_DUT_BUILD)/tree
UNITS_DUT_DEPS ?= $(UNITS_DUT_BUILD)/design.json

# Sources
# Every module of the reference tile is renamed NAME_ref, so that both tiles elaborate side by side. The
# sources under test are copied, so that each fault case patches a copy of its own.
units-tile-gating-sources: $(GRADE_BUILD)/design.json $(UNITS_DUT_DEPS)
	@rm -rf $(UNITS_TILE)/dut
	@mkdir -p $(UNITS_TILE)/dut/rtl/lib
	@cp $(UNITS_DUT_TREE)/rtl/lib/fie_clock_gate.sv $(UNITS_TILE)/dut/rtl/lib/
	@cp -r $(UNITS_DUT_TREE)/rtl/tile $(UNITS_TILE)/dut/rtl/
	@modules=$$(sed -n -E 's/^module ([A-Za-z0-9_]+).*/\1/p' $(GRADE_TILE_RTL) | paste -sd '|'); \
	  sed -E "s/\b($$modules)\b/\1_ref/g" $(GRADE_TILE_RTL) > $(UNITS_TILE)/fie_tile_ref.sv
	@echo "tile gating: $(UNITS_DUT_TREE) against $(GRADE_TREE)"

# $(call tile_gating_bench,FOLDER HOLDING rtl,PLUSARGS)
tile_gating_bench = $(call check_simulate,tile_gating_tb,$(UNITS_TILE)/fie_tile_ref.sv \
  $(1)/rtl/lib/fie_clock_gate.sv $$(ls $(1)/rtl/tile/*.sv) -f tests/units/tile_gating_tb.f $(2))

# Runs
# One run for each tile, and one that sets the present bits record by record, which the top never does
UNITS_TILES := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15
UNITS_TILE_RUNS := $(addprefix tile,$(UNITS_TILES)) records
UNITS_TILE_REGIONS := 200

units_tile_args = +regions=$(UNITS_TILE_REGIONS) \
  $(if $(filter records,$(1)),+seed=100 +present=records,+seed=$(1:tile%=%) +tile=$(1:tile%=%))

$(addprefix units-tile-gating-,$(UNITS_TILE_RUNS)): units-tile-gating-%: units-tile-gating-sources
	$(call check_run,tile gating $*,$(UNITS_TILE)/$*.log,UNITS,pass, \
	  $(call tile_gating_bench,$(UNITS_TILE)/dut,$(call units_tile_args,$*)))
	@grep -E '^(tile \(|records|[0-9]+ (records|moves|compared))' $(UNITS_TILE)/$*.log

# Fault cases
# The gating cases patch the tile of 2.1, so they run only on it. The present bit of the other record of a pair
# differs only in the run that sets the bits record by record.
UNITS_TILE_FAULTS := tile_gating_clamp \
  $(if $(filter $(GRADE_TREE),$(UNITS_DUT_TREE)),,tile_gating_land_column_low tile_gating_land_column_high \
  tile_gating_land_row_low tile_gating_land_row_high tile_gating_land_pair_present tile_gating_product_early \
  tile_gating_channel_early tile_gating_read_b_late)

units_fault_args = $(call units_tile_args,$(if $(filter tile_gating_land_pair_present,$(1)),records,tile0))

$(addprefix units-tile-gating-fault-,$(UNITS_TILE_FAULTS)): units-tile-gating-fault-%: units-tile-gating-sources
	@rm -rf $(UNITS_TILE)/fault/$*
	@mkdir -p $(UNITS_TILE)/fault/$*
	@cp -r $(UNITS_TILE)/dut/rtl $(UNITS_TILE)/fault/$*/
	@patch -s -p1 --fuzz=0 -d $(UNITS_TILE)/fault/$* < tests/cases/$*.patch \
	  || { echo "$*.patch does not apply to $(UNITS_DUT_TREE)"; exit 1; }
	$(call check_run,tile gating on $*.patch,$(UNITS_TILE)/fault/$*.log,UNITS,fail, \
	  $(call tile_gating_bench,$(UNITS_TILE)/fault/$*,$(call units_fault_args,$*)))
	@grep -m 3 'mismatch' $(UNITS_TILE)/fault/$*.log || { echo "$*.patch: the bench failed, but on no mismatch"; exit 1; }

units-tile-gating: $(addprefix units-tile-gating-,$(UNITS_TILE_RUNS)) \
  $(addprefix units-tile-gating-fault-,$(UNITS_TILE_FAULTS))

power-units: units-tile-gating

.PHONY: units-tile-gating-sources $(addprefix units-tile-gating-,$(UNITS_TILE_RUNS)) \
  $(addprefix units-tile-gating-fault-,$(UNITS_TILE_FAULTS)) units-tile-gating power-units
