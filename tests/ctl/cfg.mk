FDE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(FDE_ROOT)/tools/tools.mk

CFG_FILES ?= $(FDE_ROOT)/build/ctl/cfg_flags_tb.f
CFG_SEED ?= 1
CFG_ARGS ?=

# The configuration unit's flag bench in the simulator.
.PHONY: cfg-flags
cfg-flags:
	cd $(FDE_ROOT) && $(call SIM_RUN,$(CFG_FILES),cfg_flags_tb,$(CFG_SEED)) $(CFG_ARGS)
