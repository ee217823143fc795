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
# The stock flow runs on the place-and-route tool, which reads the flow's Tcl. Its tree builder
# spends skew on timing unless -max_skew bounds it: 50 ps leaves 30 ps of the 80 ps budget for
# routing and the macro buffers. SLVT buffers keep the core insertion within 350 ps at SS. The
# flag list replaces CTS_BUF_LIST and the clustering settings of the flow.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYPNR) \
  'CTS_ARGS=-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 50'
PNR_CMD = $(LAYPNR) -exit -no_init -threads $(NUM_CORES)

# SIMULATION AND EQUIVALENCE
SIM_CMD = $(POPPY) sim
EQUIV_CMD = $(EQCHECK) --config
include $(FDE_ROOT)/tools/equiv.mk

# VERSIONS
TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) --version; $(POPPY) --version; $(EQCHECK) --version
