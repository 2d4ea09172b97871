# Release 2.0: the 1.2 GHz speed grade of release 1.2.1, with clk at 0.833 ns at SS and the same function.
# Its patch goes on top of those of 1.1, 1.2 and 1.2.1, in a copy of the released sources in the build.

GRADE_BUILD := build/2.0
GRADE_TREE := $(GRADE_BUILD)/tree
GRADE_PATCHES := $(METAL_PATCHES) eco/grade.patch
GRADE_REVISION := 0x020000
GRADE_CHECKS := $(GRADE_BUILD)/checks

# Patched tree
# The tile's design file takes the tree's clk, so the period stands in grade.patch alone.
$(GRADE_BUILD)/tree.stamp: FORCE $(GRADE_PATCHES) $(ECO_SOURCES) designs/fie_tile.json eco/design_json.py
	$(content_stamp)

$(GRADE_BUILD)/design.json $(GRADE_BUILD)/fie_tile.json &: $(GRADE_BUILD)/tree.stamp
	@rm -rf $(GRADE_TREE)
	@mkdir -p $(GRADE_TREE)
	@cp -r rtl tb model tests design.json $(GRADE_TREE)/
	@for patch in $(GRADE_PATCHES); do \
	  patch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(GRADE_TREE) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(GRADE_TREE) $(GRADE_BUILD)/design.json
	python3 eco/design_json.py $(GRADE_TREE) $(GRADE_BUILD)/fie_tile.json designs/fie_tile.json

grade-tree: $(GRADE_BUILD)/design.json $(GRADE_BUILD)/fie_tile.json

grade_rtl = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(GRADE_BUILD)/design.json)

# No patch touches the tile's sources, so its list is known before the tree is made.
GRADE_TILE_RTL := $(addprefix $(GRADE_TREE)/,$(FIE_TILE_RTL))

# Sources, bench, coverage and mutants of both levels
bench-mocoa_fie-2.0: $(GRADE_BUILD)/design.json
	signoff run signoff/mocoa_fie-2.0.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/mocoa_fie-2.0.bench

bench-fie_tile-2.0: $(GRADE_BUILD)/fie_tile.json
	signoff run signoff/fie_tile-2.0.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/fie_tile-2.0.bench

.PHONY: grade-tree bench-mocoa_fie-2.0 bench-fie_tile-2.0

# Four-state reset check
# The first fault case takes the held flags' reset away. The second runs the REVISION of 1.2.1, which must not
# pass for 2.0.
check-reset-x-2.0: $(GRADE_BUILD)/design.json $(METAL_BUILD)/design.json
	$(call check_run,reset check of 2.0,$(GRADE_CHECKS)/reset_x/rtl.log,RESET X,pass, \
	  $(call check_simulate,reset_x_tb,$(grade_rtl) $(addprefix $(GRADE_TREE)/,$(RESET_X_MODELS)) \
	  $(GRADE_TREE)/tb/reset_x_tb.sv))
	@rm -rf $(GRADE_CHECKS)/reset_x/fault
	@mkdir -p $(GRADE_CHECKS)/reset_x/fault
	@cp -r $(GRADE_TREE)/rtl $(GRADE_CHECKS)/reset_x/fault/
	@patch -s -p1 --fuzz=0 -d $(GRADE_CHECKS)/reset_x/fault < tests/cases/reset_x_status.patch
	$(call check_run,reset check of 2.0 on reset_x_status.patch,$(GRADE_CHECKS)/reset_x/fault.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(python3 -c 'import json, sys; print(" ".join(f.replace(sys.argv[2], sys.argv[3], 1) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $(GRADE_BUILD)/design.json $(GRADE_TREE)/rtl $(GRADE_CHECKS)/reset_x/fault/rtl) \
	  $(addprefix $(GRADE_TREE)/,$(RESET_X_MODELS)) $(GRADE_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'STATUS reads' $(GRADE_CHECKS)/reset_x/fault.log
	$(call check_run,reset check of 2.0 with the REVISION of 1.2.1,$(GRADE_CHECKS)/reset_x/revision.log, \
	  RESET X,fail,$(call check_simulate,reset_x_tb, \
	  $$(echo $(grade_rtl) | sed 's|$(GRADE_TREE)/rtl/top/fie_revision.sv|$(METAL_TREE)/rtl/top/fie_revision.sv|') \
	  $(addprefix $(GRADE_TREE)/,$(RESET_X_MODELS)) $(GRADE_TREE)/tb/reset_x_tb.sv))
	@grep -m 1 'REVISION reads 00010201' $(GRADE_CHECKS)/reset_x/revision.log

# Errors run and the held flags' RTL faults of 1.2.1, on the tree of 2.0 at its own period
# metal_bench and the rules of sticky-benches name the tree of 1.2.1, whose cases give the REVISION of 1.2.1.
grade_bench = $(call check_simulate,mocoa_fie_tb,$$(sed 's|^|$(1)/|' $(GRADE_TREE)/tb/mocoa_fie_tb.f) \
  +test=errors +cases=$(GRADE_TREE)/tests/cases/ \
  +period_ns=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
  $(GRADE_BUILD)/design.json))

$(addprefix grade-sticky-fault-,$(STICKY_FAULTS)): grade-sticky-fault-%: $(GRADE_BUILD)/design.json
	@rm -rf $(GRADE_CHECKS)/sticky/$*
	@mkdir -p $(GRADE_CHECKS)/sticky/$*
	@cp -r $(GRADE_TREE)/rtl $(GRADE_TREE)/tb $(GRADE_CHECKS)/sticky/$*/
	@patch -s -p1 --fuzz=0 -d $(GRADE_CHECKS)/sticky/$* < tests/cases/$*.patch
	@$(CHECKS_PIN) $(call grade_bench,$(GRADE_CHECKS)/sticky/$*) > $(GRADE_CHECKS)/sticky/$*.log 2>&1; \
	  test "$$(tail -n 1 $(GRADE_CHECKS)/sticky/$*.log)" = "BENCH FAIL" \
	  || { tail -n 20 $(GRADE_CHECKS)/sticky/$*.log; echo "errors run of 2.0 on $*.patch: no BENCH FAIL"; exit 1; }
	@grep -F -m 1 '$(sticky_fault_sign_$*)' $(GRADE_CHECKS)/sticky/$*.log \
	  || { echo "$*.patch: the bench failed, but not on its fault"; exit 1; }
	@echo "errors run of 2.0 on $*.patch: BENCH FAIL as it must"

grade-errors: $(GRADE_BUILD)/design.json
	$(call check_run,errors run of 2.0,$(GRADE_CHECKS)/sticky/errors.log,BENCH,pass,$(call grade_bench,$(GRADE_TREE)))
	@grep -E 'clears that met|clk period' $(GRADE_CHECKS)/sticky/errors.log

grade-benches: grade-errors $(addprefix grade-sticky-fault-,$(STICKY_FAULTS))

.PHONY: check-reset-x-2.0 $(addprefix grade-sticky-fault-,$(STICKY_FAULTS)) grade-errors grade-benches
