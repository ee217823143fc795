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

.PHONY: all synth floorplan place cts route final gds views signoff early check-floorplan ci-flow ci formal versions FORCE \
  equiv-synth equiv-place equiv-final ci-signoff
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
  flow/scan_stitch.tcl flow/place_post.tcl flow/report_place.tcl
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
# The whole sign-off: every stage to GDS and the views, the sign-off command, the project's own
# checks and the equivalence of the routed netlist. The feed points are written from the routed
# layout and must equal the committed ones.
signoff: $(B)/final/fde_engine.gds $(B)/views/done
	test -f signoff/fde_engine.toml || { echo "signoff/fde_engine.toml is missing"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(B)/final/fde_engine.def --out $(B)/sources.toml
	cmp $(B)/sources.toml signoff/fde_engine.sources.toml
	signoff run signoff/fde_engine.toml
	$(MAKE) --no-print-directory own-checks
	$(MAKE) --no-print-directory equiv-final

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

# EQUIVALENCE
# The RTL is proved equal to the netlist of synthesis once for each netlist, and each netlist of
# the layout equal to that of synthesis. The placed netlist is the last one of continuous
# integration, the routed one the delivery.
EQUIV_DIR = $(B)/equiv
EQUIV_REF = $(EQUIV_DIR)/reference/fde_engine.v
EQUIV_TOOLS = tools/equiv.mk tools/equiv_prepare.py
$(EQUIV_REF): $(B)/synth/fde_engine.v $(EQUIV_TOOLS)
	mkdir -p $(@D)
	$(EQUIV_REF_CMD) -o $@ --findings $(@D)/findings.txt $(RTL) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }

equiv-synth: $(EQUIV_DIR)/synth.passed
$(EQUIV_DIR)/synth.passed: $(EQUIV_REF) $(B)/synth/fde_engine.v $(EQUIV_TOOLS)
	rm -f $@
	$(call EQUIV_CHECK,$(EQUIV_DIR)/synth,$(call EQUIV_FROM_RTL,$(EQUIV_REF),$(B)/synth/stages),$(B)/synth/fde_engine.v)
	touch $@

equiv-place: $(B)/place/fde_engine.def $(EQUIV_DIR)/synth.passed
	EQUIV_ODB=$(B)/place/fde_engine.odb EQUIV_NETLIST=$(EQUIV_DIR)/fde_engine.place.v \
	  $(EQUIV_NETLIST_CMD) > $(EQUIV_DIR)/place_netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/place_netlist.log; exit 1; }
	$(call EQUIV_CHECK,$(EQUIV_DIR)/place,$(call EQUIV_FROM_NETLIST,$(B)/synth/fde_engine.v),$(EQUIV_DIR)/fde_engine.place.v)

equiv-final: $(B)/final/fde_engine.odb $(EQUIV_DIR)/synth.passed
	$(call EQUIV_CHECK,$(EQUIV_DIR)/final,$(call EQUIV_FROM_NETLIST,$(B)/synth/fde_engine.v),$(B)/final/fde_engine.v)

# CONTINUOUS INTEGRATION
# The suites run in order and the first failure ends the run. Each result and time is added to
# results.txt, which the summary counts.
CI_DIR = $(BUILD)/ci
CI_SIGNOFF = signoff run signoff/fde_engine.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) \
  --out $(BUILD)/signoff/ci
CI_SUMMARY = echo "$$(grep -c '^PASS' $(CI_DIR)/results.txt) passed, $$(grep -c '^FAIL' $(CI_DIR)/results.txt) failed"

# $(1) suite, $(2) command
define ci_suite
	@echo "CI $(1): $(2)"; start=$$(date +%s); \
	if $(2); then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results.txt; \
	[ $$verdict = PASS ] || { $(CI_SUMMARY); exit 1; }
endef

# The partial sign-off passes on exit code 0, the verdict SIGNOFF PARTIAL and no line that
# starts with FAIL.
ci-signoff:
	mkdir -p $(CI_DIR)
	$(CI_SIGNOFF) > $(CI_DIR)/signoff.log 2>&1; code=$$?; cat $(CI_DIR)/signoff.log; \
	  [ $$code -eq 0 ] && tail -n 1 $(CI_DIR)/signoff.log | grep -q '^SIGNOFF PARTIAL ' \
	  && ! grep -q '^FAIL' $(CI_DIR)/signoff.log

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/results.txt
	$(call ci_suite,model,$(PYTHON) -m pytest -q model)
	$(call ci_suite,unit,$(MAKE) -C tests/unit all negative WORK=$(BUILD)/unit)
	$(call ci_suite,control,CTL_BUILD_DIR=$(BUILD)/ctl bash tests/ctl/run.sh)
	$(call ci_suite,signoff,$(MAKE) --no-print-directory ci-signoff)
	$(call ci_suite,flow,$(MAKE) --no-print-directory ci-flow)
	$(call ci_suite,equivalence,$(MAKE) --no-print-directory equiv-place)
	@$(CI_SUMMARY)

# FORMAL
# The FIFO proofs take about 13 minutes and four of them end undecided (tests/formal/README.rst),
# so they run outside continuous integration and stand as a listed miss.
formal:
	FORMAL_BUILD_DIR=$(BUILD)/formal FORMAL_JOBS=$(NUM_CORES) bash tests/formal/run.sh

# OWN CHECKS
# Targets that sign-off does not measure, on the routed results: clock trees and crossing buses
# (SS, TT, FF), hold at TT in both modes, cell shares, starting utilization, the scan shift and
# unknowns after reset. Three timing sessions run beside the other checks, one thread each.
OWN_BUILD ?= $(B)/own
OWN_SPEF ?= $(ORFS_RESULTS)/6_final.spef
OWN_NETLIST ?= $(B)/final/fde_engine.v
OWN_CELLS_ARGS ?=
OWN_TIMING = OWN_DEF=$(B)/final/fde_engine.def OWN_SPEF=$(OWN_SPEF) openroad -no_init -exit -threads 1 scripts/own_timing.tcl
OWN_SDC = $(FDE_ROOT)/constraints/fde_engine.$(1).sdc
OWN_RUN = { $(2) > $(OWN_BUILD)/$(1).log 2>&1; echo $$? > $(OWN_BUILD)/$(1).rc; }

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/*.rc
	@for corner in ss tt ff; do \
	  $(call OWN_RUN,timing_$${corner}_func,OWN_CORNER=$$corner OWN_MODE=func OWN_SDC=$(call OWN_SDC,func) $(OWN_TIMING)) & \
	done; \
	$(call OWN_RUN,cells,$(PYTHON) scripts/own_cells.py --final-def $(B)/final/fde_engine.def \
	  --floorplan-def $(B)/floorplan/fde_engine.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --repair-logs $(wildcard $(B)/orfs/logs/asap7/fde_engine/base/*.log) $(OWN_CELLS_ARGS)); \
	$(call OWN_RUN,scan,SIM_CMD='$(SIM_CMD) --threads 1' tests/scan/run.sh $(OWN_NETLIST) $(OWN_BUILD)/scan); \
	$(call OWN_RUN,xprop_rtl,SIM_CMD='$(SIM_CMD) --threads 1' tests/xprop/run.sh rtl $(OWN_BUILD)/xprop_rtl); \
	$(call OWN_RUN,xprop_netlist,SIM_CMD='$(SIM_CMD) --threads 1' tests/xprop/run.sh $(OWN_NETLIST) $(OWN_BUILD)/xprop_netlist); \
	$(call OWN_RUN,timing_tt_shift,OWN_CORNER=tt OWN_MODE=shift OWN_SDC=$(call OWN_SDC,shift) $(OWN_TIMING)); \
	wait
	@failed=0; \
	for check in timing_ss_func timing_tt_func timing_ff_func timing_tt_shift cells scan xprop_rtl xprop_netlist; do \
	  grep -h -E '^(FIGURE|MISS) ' $(OWN_BUILD)/$$check.log; \
	  rc=$$(cat $(OWN_BUILD)/$$check.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then echo "PASS $$check"; else echo "FAIL $$check (exit $$rc, $(OWN_BUILD)/$$check.log)"; failed=1; fi; \
	done; \
	exit $$failed

# PICTURES
# Standard cells by unit and the core_clk tree, from the routed DEF. RUN names the run in the
# titles.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_DIR = $(B)/pictures
.PHONY: pictures unit-cells
pictures: $(PICTURE_DIR)/units.png
$(PICTURE_DIR)/units.png: $(B)/final/fde_engine.def scripts/pictures.py scripts/unit_map.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/pictures.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --units $@ --clock $(@D)/clock_tree.png $(if $(RUN),--run $(RUN))

# UNIT SIZES
# Cells and registers of each unit: the netlist of synthesis in the build folder split by
# name and connectivity, and each unit of $(RTL) synthesized alone with the same settings.
SIZE_UNITS = fde_inbuf fde_cfg fde_fft fde_bin fde_ifft fde_discard fde_slicer fde_errbuf fde_lms fde_outbuf
SIZE_DIR = $(B)/units
unit-cells:
	mkdir -p $(SIZE_DIR)
	$(PYTHON) scripts/unit_map.py --netlist $(B)/synth/fde_engine.v > $(SIZE_DIR)/netlist.txt
	: > $(SIZE_DIR)/alone.txt
	for unit in $(SIZE_UNITS); do \
	  mkdir -p $(SIZE_DIR)/$$unit; \
	  SYNTH_TOP=$$unit SYNTH_RTL='$(abspath $(RTL))' SYNTH_SDC=$(FDE_ROOT)/constraints/fde_unit.sdc \
	    SYNTH_OUT=$(SIZE_DIR)/$$unit SYNTH_MACROS='$(SYNTH_MACROS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	    $(SYNTH_CMD) > $(SIZE_DIR)/$$unit/synth.log 2>&1 || { tail -20 $(SIZE_DIR)/$$unit/synth.log; exit 1; }; \
	  grep -E '$(SYNTH_SUMMARY)' $(SIZE_DIR)/$$unit/synth.log | sed "s/^/$$unit: /" >> $(SIZE_DIR)/alone.txt; \
	done
	cat $(SIZE_DIR)/netlist.txt $(SIZE_DIR)/alone.txt

versions:
	@$(TOOL_VERSIONS)

FORCE:
