# Release 2.1: release 2.0 at 833 ps with less logic power, the same function, cycle count and ports.
# Its patch goes on top of those of 2.0, in a copy of the released sources in the build.

POWER_BUILD := build/2.1
POWER_TREE := $(POWER_BUILD)/tree
POWER_PATCHES := $(GRADE_PATCHES) eco/power.patch eco/fixes-2.1.patch
POWER_REVISION := 0x020100
POWER_CHECKS := $(POWER_BUILD)/checks

# Patched tree
# Unlike 2.0, the patch of 2.1 changes the tile, and it may add tile files. The tile's design file lists
# those of the released tile that the tree keeps and every file under rtl/tile, in the tree's order.
$(POWER_BUILD)/tree.stamp: FORCE $(POWER_PATCHES) $(ECO_SOURCES) designs/fie_tile.json eco/design_json.py
	$(content_stamp)

$(POWER_BUILD)/design.json $(POWER_BUILD)/fie_tile.json &: $(POWER_BUILD)/tree.stamp
	@rm -rf $(POWER_TREE)
	@mkdir -p $(POWER_TREE)
	@cp -r rtl tb model tests design.json $(POWER_TREE)/
	@for patch in $(POWER_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(POWER_TREE) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(POWER_TREE) $(POWER_BUILD)/design.json
	@python3 -c 'import json, sys; tile = json.load(open(sys.argv[1])); top = json.load(open(sys.argv[2])); \
	  tile["files"] = [path for path in top["files"] if path in tile["files"] or path.startswith("rtl/tile/")]; \
	  json.dump(tile, open(sys.argv[3], "w"), indent=2)' \
	  designs/fie_tile.json $(POWER_TREE)/design.json $(POWER_BUILD)/fie_tile.in.json
	python3 eco/design_json.py $(POWER_TREE) $(POWER_BUILD)/fie_tile.json $(POWER_BUILD)/fie_tile.in.json

power-tree: $(POWER_BUILD)/design.json $(POWER_BUILD)/fie_tile.json

power_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_BUILD)/design.json)

# The tile's sources of 2.1, for its synthesis and equivalence, known only once the tree is made
power_tile_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(POWER_BUILD)/fie_tile.json)

# Sources, bench, coverage and mutants of both levels
bench-mocoa_fie-2.1: $(POWER_BUILD)/design.json
	signoff run signoff/mocoa_fie-2.1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mocoa_fie-2.1.bench

bench-fie_tile-2.1: $(POWER_BUILD)/fie_tile.json
	signoff run signoff/fie_tile-2.1.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fie_tile-2.1.bench

.PHONY: power-tree bench-mocoa_fie-2.1 bench-fie_tile-2.1

# Four-state reset check
# The first fault case takes the held flags' reset away. The second runs the REVISION of 2.0, which must not
# pass for 2.1.
check-reset-x-2.1: $(POWER_BUILD)/design.json $(GRADE_BUILD)/design.json
	$(call check_run,reset check of 2.1,$(POWER_CHECKS)/reset_x/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(power_rtl) $(addprefix $(POWER_TREE)/,$(RESET_X_MODELS)) \
	  $(POWER_TREE)/tb/reset_x_tb.sv))
	@rm -rf $(POWER_CHECKS)/reset_x/fault
	@mkdir -p $(POWER_CHECKS)/reset_x/fault
	@cp -r $(POWER_TREE)/rtl $(POWER_CHECKS)/reset_x/fault/
	@patch -s -p1 --fuzz=0 -d $(POWER_CHECKS)/reset_x/fault < tests/cases/reset_x_status.patch
	$(call check_run,reset check of 2.1 on reset_x_status.patch,$(POWER_CHECKS)/reset_x/fault.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(POWER_BUILD)/design.json $(POWER_TREE)/rtl $(POWER_CHECKS)/reset_x/fault/rtl) \
	  $(addprefix $(POWER_TREE)/,$(RESET_X_MODELS)) $(POWER_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'STATUS reads' $(POWER_CHECKS)/reset_x/fault.log
	$(call check_run,reset check of 2.1 with the REVISION of 2.0,$(POWER_CHECKS)/reset_x/revision.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(echo $(power_rtl) | sed 's|$(POWER_TREE)/rtl/top/fie_revision.sv|$(GRADE_TREE)/rtl/top/fie_revision.sv|') \
	  $(addprefix $(POWER_TREE)/,$(RESET_X_MODELS)) $(POWER_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'REVISION reads 00020000' $(POWER_CHECKS)/reset_x/revision.log

# Errors run and the held flags' RTL faults of 1.2.1, on the tree of 2.1 at its own period
power_bench = $(call check_simulate,mocoa_fie_tb,$$(sed 's|^|$(1)/|' $(POWER_TREE)/tb/mocoa_fie_tb.f) \
  +test=errors +cases=$(POWER_TREE)/tests/cases/ \
  +period_ns=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(POWER_BUILD)/design.json))

$(addprefix power-sticky-fault-,$(STICKY_FAULTS)): power-sticky-fault-%: $(POWER_BUILD)/design.json
	@rm -rf $(POWER_CHECKS)/sticky/$*
	@mkdir -p $(POWER_CHECKS)/sticky/$*
	@cp -r $(POWER_TREE)/rtl $(POWER_TREE)/tb $(POWER_CHECKS)/sticky/$*/
	@patch -s -p1 --fuzz=0 -d $(POWER_CHECKS)/sticky/$* < tests/cases/$*.patch
	@$(CHECKS_PIN) $(call power_bench,$(POWER_CHECKS)/sticky/$*) > $(POWER_CHECKS)/sticky/$*.log 2>&1; \
	  test "$$(tail -n 1 $(POWER_CHECKS)/sticky/$*.log)" = "BENCH FAIL" \
	  || { tail -n 20 $(POWER_CHECKS)/sticky/$*.log; echo "errors run of 2.1 on $*.patch: no BENCH FAIL"; exit 1; }
	@grep -F -m 1 '$(sticky_fault_sign_$*)' $(POWER_CHECKS)/sticky/$*.log \
	  || { echo "$*.patch: the bench failed, but not on its fault"; exit 1; }
	@echo "errors run of 2.1 on $*.patch: BENCH FAIL as it must"

power-errors: $(POWER_BUILD)/design.json
	$(call check_run,errors run of 2.1,$(POWER_CHECKS)/sticky/errors.log,BENCH,pass,$(call power_bench,$(POWER_TREE)))
	@grep -E 'clears that met|clk period' $(POWER_CHECKS)/sticky/errors.log

power-benches: power-errors $(addprefix power-sticky-fault-,$(STICKY_FAULTS))

.PHONY: check-reset-x-2.1 $(addprefix power-sticky-fault-,$(STICKY_FAULTS)) power-errors power-benches
