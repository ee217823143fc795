# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# SYNTHESIS
SYNTH_SCRIPT = $(FDE_ROOT)/tools/synth.tcl
SYNTH_CMD = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_MACROS = fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*
SYNTH_SUMMARY = FLOW-040|^cells|^area

# PLACE AND ROUTE
# The stock flow runs on the place-and-route tool, which reads the flow's Tcl. These flags are
# every setting of its tree builder, which replace the flow's tree variables. The builder spends
# skew on timing unless -max_skew bounds it, and routing adds about 21 ps to the 50 ps here.
# SLVT buffers keep the core insertion within 350 ps at SS.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR) \
  'CTS_ARGS=-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 50'
PNR_CMD = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)
# The ECO stage repairs with laypnr's own command for a routed layout.
ECO_REPAIR_TCL = $(FDE_ROOT)/tools/eco_repair.tcl
# The views sessions set laypnr's timer to read gates as the sign-off does.
VIEWS_TIMER_TCL = $(FDE_ROOT)/tools/views_timer.tcl
# The hold repair names each buffer that it inserts holdN and logs the count of every call.
PNR_HOLD_NAME = hold[0-9]+
PNR_HOLD_MESSAGE = RSZ-0032\] Inserted ([0-9]+) hold buffers

# SIMULATION AND EQUIVALENCE
SIM_CMD = $(POPPY) sim
# A testbench from a file list, $(call SIM_RUN,FILES,TOP,SEED), with plusargs to follow.
SIM_RUN = $(SIM_CMD) -f $(1) --top $(2) --seed $(3)
# The engine's registers start at random two-state values (seed SIM_STATE_SEED) while the
# testbench keeps four states, for the reset run from a random start state.
SIM_STATE_SEED ?= 1
SIM_RANDOM_START = --two-state=random:$(SIM_STATE_SEED) --two-state-module fde_engine
EQUIV_CMD = $(EQCHECK) --config
include $(FDE_ROOT)/tools/equiv.mk

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
