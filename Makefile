FDE_ROOT := $(CURDIR)
BUILD ?= $(FDE_ROOT)/build
B = $(BUILD)/fde_engine
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME NUM_CORES

include tools/tools.mk

RTL ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/fde_engine.func.sdc
SDC_SHIFT = constraints/fde_engine.shift.sdc
CONFIG = flow/config.mk
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(SYNTH_MACROS),$(LEF_DIR)/$(m).lef)

ORFS_RESULTS = $(B)/orfs/results/asap7/fde_engine/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FDE_ROOT)/$(CONFIG) \
  WORK_HOME=$(B)/orfs FDE_ROOT=$(FDE_ROOT) FDE_BUILD=$(B) NUM_CORES=$(NUM_CORES) \
  'DONT_USE_CELLS=$$(FDE_DONT_USE)' $(FLOW_TOOL_ARGS)
WRITE_DEF = FDE_ODB=$(1) FDE_DEF=$(2) $(PNR_CMD) flow/write_def.tcl

.PHONY: all synth floorplan place cts route final gds views signoff early check-floorplan ci-flow ci versions FORCE
all: place

# INPUT DIGESTS
# A stage runs again only when the digest of its inputs changes, not on a new time stamp.
# $(1) stage, $(2) files, $(3) words, $(4) the stage before; the file is rewritten only on a change.
define digest
$(B)/$(1)/inputs.sha: $(4) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

# SYNTHESIS
$(eval $(call digest,synth,$(RTL) $(SYNTH_SCRIPT) $(SDC_FUNC) tools/tools.mk,$(SYNTH_DONT_USE) $(SYNTH_MACROS)))
synth: $(B)/synth/fde_engine.v
$(B)/synth/fde_engine.v: $(B)/synth/inputs.sha
	rm -f $@
	SYNTH_TOP=fde_engine SYNTH_RTL='$(abspath $(RTL))' SYNTH_SDC=$(FDE_ROOT)/$(SDC_FUNC) SYNTH_OUT=$(B)/synth \
	  SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	  $(SYNTH_CMD) > $(B)/synth/synth.log 2>&1 || { tail -20 $(B)/synth/synth.log; exit 1; }
	grep -E '$(SYNTH_SUMMARY)' $(B)/synth/synth.log

# FLOORPLAN
FLOORPLAN_FILES = $(B)/synth/fde_engine.v flow/floorplan.py $(CONFIG) flow/scan_swap.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/write_def.tcl $(SDC_FUNC)
$(eval $(call digest,floorplan,$(FLOORPLAN_FILES),,$(B)/synth/fde_engine.v))
floorplan: $(B)/floorplan/fde_engine.odb
$(B)/floorplan/fde_engine.odb: $(B)/floorplan/inputs.sha
	rm -f $@
	$(PYTHON) flow/floorplan.py --netlist $(B)/synth/fde_engine.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --tcl $(B)/floorplan/fde_engine.floorplan.tcl --pins $(B)/floorplan/fde_engine.pins.tcl \
	  --mk $(B)/floorplan/fde_engine.floorplan.mk
	mkdir -p $(ORFS_RESULTS)
	cp $(B)/synth/fde_engine.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call WRITE_DEF,$(ORFS_RESULTS)/2_floorplan.odb,$(B)/floorplan/fde_engine.def)
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# Global placement, scan stitching, timing repair and legal placement; the report times the
# placed design at the slow corner and estimates congestion from global routes.
PLACE_FILES = $(B)/floorplan/fde_engine.odb $(B)/floorplan/fde_engine.pins.tcl $(CONFIG) \
  flow/scan_stitch.tcl flow/report_place.tcl
$(eval $(call digest,place,$(PLACE_FILES),,$(B)/floorplan/fde_engine.odb))
place: $(B)/place/fde_engine.def
$(B)/place/fde_engine.def: $(B)/place/inputs.sha
	rm -f $@
	$(ORFS) do-place
	cp $(ORFS_RESULTS)/3_place.odb $(B)/place/fde_engine.odb
	cp $(ORFS_RESULTS)/3_place.sdc $(B)/place/fde_engine.sdc
	FDE_ODB=$(B)/place/fde_engine.odb FDE_SDC=$(FDE_ROOT)/$(SDC_FUNC) FDE_REPORT=$(B)/place/report.txt \
	  $(PNR_CMD) flow/report_place.tcl > $(B)/place/report.log 2>&1 || { tail -20 $(B)/place/report.log; exit 1; }
	$(call WRITE_DEF,$(B)/place/fde_engine.odb,$@)

# CLOCK TREE
CTS_FILES = $(B)/place/fde_engine.def $(CONFIG) flow/cts_pre.tcl flow/cts_post.tcl flow/modes.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(eval $(call digest,cts,$(CTS_FILES),,$(B)/place/fde_engine.def))
cts: $(B)/cts/fde_engine.odb
$(B)/cts/fde_engine.odb: $(B)/cts/inputs.sha
	rm -f $@
	$(ORFS) do-cts
	$(call WRITE_DEF,$(ORFS_RESULTS)/4_cts.odb,$(B)/cts/fde_engine.def)
	cp $(ORFS_RESULTS)/4_cts.odb $@

# ROUTING
ROUTE_FILES = $(B)/cts/fde_engine.odb $(CONFIG) flow/modes.tcl $(SDC_FUNC) $(SDC_SHIFT)
$(eval $(call digest,route,$(ROUTE_FILES),,$(B)/cts/fde_engine.odb))
route: $(B)/route/fde_engine.odb
$(B)/route/fde_engine.odb: $(B)/route/inputs.sha
	rm -f $@
	$(ORFS) do-route
	$(call WRITE_DEF,$(ORFS_RESULTS)/5_route.odb,$(B)/route/fde_engine.def)
	cp $(ORFS_RESULTS)/5_route.odb $@

# FINISH
FINAL_FILES = $(B)/route/fde_engine.odb $(CONFIG)
$(eval $(call digest,final,$(FINAL_FILES),,$(B)/route/fde_engine.odb))
final: $(B)/final/fde_engine.odb
$(B)/final/fde_engine.odb: $(B)/final/inputs.sha
	rm -f $@
	$(ORFS) do-finish
	$(call WRITE_DEF,$(ORFS_RESULTS)/6_final.odb,$(B)/final/fde_engine.def)
	cp $(ORFS_RESULTS)/6_final.v $(B)/final/fde_engine.v
	cp $(ORFS_RESULTS)/6_final.odb $@

# GDS
$(eval $(call digest,gds,$(B)/final/fde_engine.odb $(CONFIG),,$(B)/final/fde_engine.odb))
# The GDS stands beside the final database, where sign-off reads both.
gds: $(B)/final/fde_engine.gds
$(B)/final/fde_engine.gds: $(B)/gds/inputs.sha
	rm -f $@
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# VIEWS
# One session for each corner, from constraints without the slow library's driving cells; the
# netlist, parasitics and per-mode constraints come from the slow session.
VIEW_CORNERS = slow typical fast
$(eval $(call digest,views,$(B)/final/fde_engine.odb $(B)/final/fde_engine.gds $(SDC_FUNC) $(SDC_SHIFT) flow/views.tcl,$(VIEW_CORNERS),$(B)/final/fde_engine.gds))
views: $(B)/views/done
$(B)/views/done: $(B)/views/inputs.sha
	rm -f $@
	grep -v set_driving_cell $(SDC_FUNC) > $(B)/views/fde_engine.func.sdc
	grep -v set_driving_cell $(SDC_SHIFT) > $(B)/views/fde_engine.shift.sdc
	for corner in $(VIEW_CORNERS); do \
	  FDE_CORNER=$$corner FDE_ODB=$(B)/final/fde_engine.odb FDE_VIEWS=$(B)/views FDE_SDC_DIR=$(B)/views \
	    $(PNR_CMD) flow/views.tcl > $(B)/views/$$corner.log 2>&1 || { tail -20 $(B)/views/$$corner.log; exit 1; }; \
	done
	cp $(B)/final/fde_engine.gds $(B)/views/fde_engine.gds
	touch $@

# SIGN-OFF
signoff:
	test -f signoff/fde_engine.toml || { echo "signoff/fde_engine.toml is missing"; exit 1; }
	signoff run signoff/fde_engine.toml

early: $(B)/place/fde_engine.def
	test -f signoff/fde_engine.toml || { echo "signoff/fde_engine.toml is missing"; exit 1; }
	signoff run signoff/fde_engine.toml --early $(B)/place/fde_engine.def

# CHECKS
check-floorplan: $(B)/place/fde_engine.def
	$(PYTHON) scripts/check_floorplan.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --config $(CONFIG) \
	  --floorplan $(B)/floorplan/fde_engine.floorplan.mk

ci-flow: check-floorplan
	$(PYTHON) scripts/check_floorplan.py --self-test --def $(B)/place/fde_engine.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --config $(CONFIG) --floorplan $(B)/floorplan/fde_engine.floorplan.mk
	if [ -f signoff/fde_engine.toml ]; then $(MAKE) early; else echo "early sign-off not run: signoff/fde_engine.toml is missing"; fi

# The layout's part of continuous integration; the other suites join this target.
ci: ci-flow

versions:
	@$(TOOL_VERSIONS)

FORCE:
