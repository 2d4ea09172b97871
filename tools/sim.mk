# Top-level testbench in Poppy, four-state, one log a run under build/sim
#
# make -f tools/sim.mk sim          every run
# make -f tools/sim.mk sim-resets   one run

SIMULATE ?= poppy sim
SIM_BUILD ?= build/sim
SIM_THREADS ?= 4

SIM_FLAGS := -f tb/mocoa_fie_tb.f --top mocoa_fie_tb --timescale 1ns/1ps \
	--threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/cache

SIM_RUNS := workload random_1 random_2 borders narrow resets errors earliest commit starts reset_random

sim_args_workload := +test=workload
sim_args_random_1 := +test=random +seed=1
sim_args_random_2 := +test=random +seed=2
sim_args_borders := +test=borders
sim_args_narrow := +test=narrow
sim_args_resets := +test=resets
sim_args_errors := +test=errors
sim_args_earliest := +test=earliest
sim_args_commit := +test=commit
sim_args_starts := +test=starts

# The four-state start of every other run leaves the design unknown until
# reset; this one starts it from a random two-state value instead.
sim_args_reset_random := +test=reset_random --two-state=random:5 --two-state-module mocoa_fie

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

sim: $(addprefix sim-,$(SIM_RUNS))

# A run passes when the simulator exits 0 (no $error or failed assertion)
# and the bench's last line is BENCH PASS.
$(addprefix sim-,$(SIM_RUNS)): sim-%:
	@mkdir -p $(SIM_BUILD)
	@$(SIMULATE) $(SIM_FLAGS) $(sim_args_$*) > $(SIM_BUILD)/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(SIM_BUILD)/$*.log)" = "BENCH PASS" ]; then \
		echo "sim $*: BENCH PASS"; \
	else \
		echo "sim $*: failed, see $(SIM_BUILD)/$*.log"; exit 1; \
	fi
