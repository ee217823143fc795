# PATHS
export FDE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FDE_BUILD ?= $(FDE_ROOT)/build/fde_engine
export FDE_FLOW = $(FDE_ROOT)/flow
FDE_MACROS = fakeram7_64x28 fakeram7_128x64 fakeregfile_32x46 fakeregfile_64x64

# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = fde_engine
export DESIGN_NICKNAME = fde_engine
export SYNTH_NETLIST_FILES = $(FDE_BUILD)/synth/fde_engine.v
export ADDITIONAL_LEFS = $(foreach m,$(FDE_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FDE_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CONSTRAINTS
# The project Makefile names the speed grade's constraints of each mode.
ifeq ($(and $(FDE_SDC_FUNC),$(FDE_SDC_SHIFT),$(FDE_SDC_CAPTURE)),)
$(error FDE_SDC_FUNC, FDE_SDC_SHIFT and FDE_SDC_CAPTURE must be given, as the project Makefile does)
endif
export FDE_SDC_FUNC FDE_SDC_SHIFT FDE_SDC_CAPTURE
export SDC_FILE = $(FDE_SDC_FUNC)

# LIBRARIES
# The first flavour gives flops, clock buffers, taps and fill; logic may use all three.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Sequential and clock cells stay LVT, and DFFHQx4 has no scan twin. The platform bars the
# fractional sizes (*xp*, *x1p*) to ease pin access; the repairs may use them, since the router
# reached every pin of the hold cells (HB*xp67) and sizes that they chose with 0 violations (run
# r31-levers). The platform assigns this variable itself, so the project Makefile passes it on
# the command line.
FDE_DONT_USE = DFFHQx4_* DFFLQx4_* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL \
  ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL

# FLOORPLAN
-include $(FDE_BUILD)/floorplan/fde_engine.floorplan.mk
export MACRO_PLACEMENT_TCL = $(FDE_BUILD)/floorplan/fde_engine.floorplan.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_FLOORPLAN_TCL = $(FDE_FLOW)/scan_swap.tcl
export PDN_TCL = $(FDE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(FDE_FLOW)/pdn_check.tcl
export FDE_SCAN_CHAINS = 16

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FDE_BUILD)/floorplan/fde_engine.pins.tcl
export PLACE_PINS_ARGS = -exclude top:* -exclude bottom:*
# The spare-cell groups are placed FIXED ahead of global placement (flow/spares.csv, made by
# scripts/spare_plan.py).
# The project Makefile names the inventory.
ifeq ($(FDE_SPARES),)
$(error FDE_SPARES, the spare-cell inventory, must be given, as the project Makefile does)
endif
export FDE_SPARES
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FDE_FLOW)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FDE_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(FDE_FLOW)/place_post.tcl
# PLACE_DENSITY comes from the floorplan's make include: the starting row density (cells with their
# scan twins and spares over the rows outside the macros' halos and channel blockages) plus 0.08,
# the margin that the 1.1 GHz grade placed with (row density 57.93%, density 0.66).
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
# Sign-off reads one macro data input 4.7 ps worse than the flow at SS, and every other kind of
# path better (run r12-correlation).
export SETUP_SLACK_MARGIN = 5

# CLOCK TREE
# The tree builder's settings are its flags in the tools' make include. Port budgets follow the
# tree, so timing repair waits for the hook that reads the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FDE_FLOW)/cts_pre.tcl
export POST_CTS_TCL = $(FDE_FLOW)/cts_post.tcl
# Sign-off reads macro inputs up to 7.3 ps worse than the flow (run r12-correlation), so hold is
# repaired to 8 ps. The 9.9 ps that the routed extraction took from the estimate in r10 are no
# longer carried here: the ECO stage repairs the ends left under its margin on the extracted
# layout. At 18 ps the trees and routing added 9,055 hold buffers, at 8 ps 3,678 (run r31-levers).
export HOLD_SLACK_MARGIN = 8

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export PRE_GLOBAL_ROUTE_TCL = $(FDE_FLOW)/modes.tcl
