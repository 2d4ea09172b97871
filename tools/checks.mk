# Simulator command lines of the reset check and the scan flush
# $(call check_simulate,TOP,FILES) runs the RTL in four states from an unknown start,
# $(call netlist_simulate,TOP,FILES) a netlist with the cells' timing paths and checks off.

CHECK_THREADS := 3
CHECK_SIM_CACHE ?= build/checks/cache

check_simulate = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  --cache $(CHECK_SIM_CACHE) --top $(1) $(2)

netlist_simulate = $(call check_simulate,$(1),-nospecify $(2))
