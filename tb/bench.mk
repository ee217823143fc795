FDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(FDE_ROOT)/tools/tools.mk

BENCH_FILES ?= $(FDE_ROOT)/build/bench/files.f
BENCH_SEED ?= 1
BENCH_ARGS ?=

# The testbench in the simulator, with the engine started from a random state.
.PHONY: random-start
random-start:
	cd $(FDE_ROOT) && $(call SIM_RUN,$(BENCH_FILES),fde_tb,$(BENCH_SEED)) $(SIM_RANDOM_START) $(BENCH_ARGS)
