# Power by unit, group, clock gate and wire of a signed-off tile and top, under build/power_study/NAME

POWER_STUDY_BUILD ?= build/power_study
POWER_STUDY_LIMITS ?= signoff/mocoa_fie.limits.toml
POWER_STUDY_SCRIPT := scripts/power_study.py

# Any pair of runs: make power-study POWER_STUDY_NAME=x POWER_STUDY_TILE=build/signoff/... POWER_STUDY_TOP=build/signoff/...
power-study: $(POWER_STUDY_SCRIPT)
	@test -n "$(POWER_STUDY_NAME)" -a -d "$(POWER_STUDY_TILE)" -a -d "$(POWER_STUDY_TOP)" \
	  || { echo "power-study needs POWER_STUDY_NAME, POWER_STUDY_TILE and POWER_STUDY_TOP"; exit 1; }
	python3 $(POWER_STUDY_SCRIPT) --tile $(POWER_STUDY_TILE) --top $(POWER_STUDY_TOP) \
	  --limits $(POWER_STUDY_LIMITS) --out $(POWER_STUDY_BUILD)/$(POWER_STUDY_NAME)

power-study-2.0:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-study POWER_STUDY_NAME=2.0 \
	  POWER_STUDY_TILE=build/signoff/fie_tile-2.0 POWER_STUDY_TOP=build/signoff/mocoa_fie-2.0

power-study-1.2.1:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) power-study POWER_STUDY_NAME=1.2.1 \
	  POWER_STUDY_TILE=build/signoff/fie_tile-spares POWER_STUDY_TOP=build/signoff/mocoa_fie-metal

# Both releases side by side
power-study-compare: power-study-1.2.1 power-study-2.0
	python3 $(POWER_STUDY_SCRIPT) --compare $(POWER_STUDY_BUILD)/1.2.1 $(POWER_STUDY_BUILD)/2.0 \
	  | tee $(POWER_STUDY_BUILD)/compare-1.2.1-2.0.txt

.PHONY: power-study power-study-2.0 power-study-1.2.1 power-study-compare
