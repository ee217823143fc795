FDE_ROOT := $(CURDIR)
BUILD ?= $(FDE_ROOT)/build
NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export FLOW_HOME NUM_CORES

include tools/tools.mk

# CONFIGURATION
# This branch builds release 1.7 of the 1.0 GHz engine: the RTL at 1.0 ns with the constraints of
# release 1.3.1, on its outline, with the power grid of release 1.6 that holds the block's share of
# the drop at any offset of a uniform parent grid (plan, section Base layers 1.6). The compact
# derivative of release 1.7 and the kept releases 1.3.1 and 1.4 are built by release.mk.
GRADE = fde_engine
SDC_GRADE = fde_engine
B = $(BUILD)/$(GRADE)
DESIGN = designs/$(GRADE).json
RTL ?= rtl/fde_pkg.sv $(filter-out rtl/fde_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(SDC_GRADE).func.sdc
SDC_SHIFT = constraints/$(SDC_GRADE).shift.sdc
SDC_CAPTURE = constraints/$(SDC_GRADE).capture.sdc
# Outline of release 1.3.1: 449 rows, core 242.46 x 121.23 um, the logic strip at a fifth of the
# core width, 56% starting utilization, as in releases 1.3 and 1.4.
FLOORPLAN_ROWS = 449
FLOORPLAN_STRIP = 0.2
FLOORPLAN_UTILIZATION = 0.56
SPARES ?= flow/spares.csv
CONFIG = flow/config.mk
SIGNOFF_CONFIG = signoff/$(GRADE).toml
SIGNOFF_SOURCES = signoff/$(GRADE).sources.toml
SIGNOFF_DIR ?= $(BUILD)/signoff/$(GRADE)
LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(foreach m,$(SYNTH_MACROS),$(LEF_DIR)/$(m).lef)

ORFS_RESULTS = $(B)/orfs/results/asap7/fde_engine/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FDE_ROOT)/$(CONFIG) \
  WORK_HOME=$(B)/orfs FDE_ROOT=$(FDE_ROOT) FDE_BUILD=$(B) NUM_CORES=$(NUM_CORES) $(SDC_ARGS) \
  FDE_SPARES=$(abspath $(SPARES)) 'DONT_USE_CELLS=$$(FDE_DONT_USE)' $(FLOW_TOOL_ARGS)
SDC_ARGS = FDE_SDC_FUNC=$(FDE_ROOT)/$(SDC_FUNC) FDE_SDC_SHIFT=$(FDE_ROOT)/$(SDC_SHIFT) \
  FDE_SDC_CAPTURE=$(FDE_ROOT)/$(SDC_CAPTURE)
WRITE_DEF = FDE_ODB=$(1) FDE_DEF=$(2) $(PNR_CMD) flow/write_def.tcl

.PHONY: all synth floorplan place cts route final gds views signoff early check-floorplan ci-flow ci formal versions FORCE \
  equiv-synth equiv-place equiv-final ci-signoff
all: place

# INPUT DIGESTS
# A stage runs again only when the digest of its inputs changes, not on a new time stamp.
# $(1) stage, $(2) files, $(3) words, $(4) the stage before; the file is rewritten only on a change.
# The new digest is written under the process number, because CI runs several makes at once.
define digest
$(B)/$(1)/inputs.sha: $(4) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; { sha256sum $(2); echo '$(3)'; } > $$$$new; \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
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
FLOORPLAN_FILES = $(B)/synth/fde_engine.v flow/floorplan.py $(CONFIG) tools/tools.mk flow/scan_swap.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/write_def.tcl $(SDC_FUNC) $(SPARES)
$(eval $(call digest,floorplan,$(FLOORPLAN_FILES),$(FLOORPLAN_ROWS) $(FLOORPLAN_STRIP) $(FLOORPLAN_UTILIZATION),$(B)/synth/fde_engine.v))
floorplan: $(B)/floorplan/fde_engine.odb
$(B)/floorplan/fde_engine.odb: $(B)/floorplan/inputs.sha
	rm -f $@
	$(PYTHON) flow/floorplan.py --netlist $(B)/synth/fde_engine.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --rows $(FLOORPLAN_ROWS) --strip $(FLOORPLAN_STRIP) --utilization $(FLOORPLAN_UTILIZATION) --spares $(SPARES) \
	  --tcl $(B)/floorplan/fde_engine.floorplan.tcl --pins $(B)/floorplan/fde_engine.pins.tcl \
	  --mk $(B)/floorplan/fde_engine.floorplan.mk
	mkdir -p $(ORFS_RESULTS)
	cp $(B)/synth/fde_engine.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC_FUNC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call WRITE_DEF,$(ORFS_RESULTS)/2_floorplan.odb,$(B)/floorplan/fde_engine.def)
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# SPARE CELLS
# The inventory of spare cells is planned from a placement without spares and committed, and the
# placement stage places it as it stands. Release 1.6's groups come from its trial placement
# (run r48-trial): make spare-plan SPARE_LAYOUT=<that build>/fde_engine/place/fde_engine.def
# SPARES=<an inventory with the header alone>. Four groups are seeded among the flops of fe_clk
# and of fec_clk each, and groups of those domains are added until every fe_clk and fec_clk flop
# has a group of its own domain within the planning distance. Placement moves cells by a micron
# or two once the spares are in, so the groups are planned 1 um inside the rule that the
# signed-off layout must keep. Groups were then added, with those kept, from the first two full
# layouts (run r49-layout): make spare-plan SPARE_LAYOUT=<that build>/fde_engine/eco/fde_engine.def
# SPARE_KEEP=flow/spares.csv, ten groups from the first and 26 from the second, planned within
# 15 um (SPARE_PLAN_UM=15), since placement had moved around the first additions.
SPARE_RULE_UM = 17
SPARE_PLAN_UM ?= 16
SPARE_CELLS_PER_GROUP = 4000
SPARE_DOMAIN_GROUPS = 4
SPARE_SOURCE ?= the trial placement of release 1.6 without spares (run r48-trial), and groups added for coverage from its first two full layouts (run r49-layout), the second within 15 um, and from the first two layouts of release 1.7 (run r51-layout)
.PHONY: spare-plan
spare-plan: $(B)/floorplan/fde_engine.odb
	@test -n "$(SPARE_LAYOUT)" || { echo "spare-plan: SPARE_LAYOUT, the layout to plan from, is not given"; exit 1; }
	$(PYTHON) scripts/spare_plan.py --layout $(SPARE_LAYOUT) --floorplan $(B)/floorplan/fde_engine.def \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) --distance-um $(SPARE_PLAN_UM) --rule-um $(SPARE_RULE_UM) \
	  --cells-per-group $(SPARE_CELLS_PER_GROUP) --domain-groups $(SPARE_DOMAIN_GROUPS) $(if $(SPARE_KEEP),--keep $(SPARE_KEEP) --domain-cover) \
	  --source "$(SPARE_SOURCE)" --out flow/spares.csv.new
	mv flow/spares.csv.new flow/spares.csv

# PLACEMENT
# Global placement, scan stitching, timing repair and legal placement; the report times the
# placed design at the slow corner and estimates congestion from global routes.
PLACE_FILES = $(B)/floorplan/fde_engine.odb $(B)/floorplan/fde_engine.pins.tcl $(CONFIG) tools/tools.mk \
  flow/spares.tcl $(SPARES) \
  flow/scan_common.tcl flow/scan_stitch.tcl flow/place_post.tcl flow/report_place.tcl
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
CTS_FILES = $(B)/place/fde_engine.def $(CONFIG) tools/tools.mk flow/cts_pre.tcl flow/cts_post.tcl flow/scan_common.tcl flow/scan_order.tcl flow/modes.tcl \
  $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
$(eval $(call digest,cts,$(CTS_FILES),,$(B)/place/fde_engine.def))
cts: $(B)/cts/fde_engine.odb
$(B)/cts/fde_engine.odb: $(B)/cts/inputs.sha
	rm -f $@
	$(ORFS) do-cts
	$(call WRITE_DEF,$(ORFS_RESULTS)/4_cts.odb,$(B)/cts/fde_engine.def)
	cp $(ORFS_RESULTS)/4_cts.odb $@

# GLOBAL ROUTE
# A layout is judged here before detailed routing: the overflow and the repaired timing are in the
# global-route log of the flow.
.PHONY: grt
grt: $(B)/cts/fde_engine.odb
	$(ORFS) do-grt

# ROUTING
ROUTE_FILES = $(B)/cts/fde_engine.odb $(CONFIG) tools/tools.mk flow/modes.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
$(eval $(call digest,route,$(ROUTE_FILES),,$(B)/cts/fde_engine.odb))
route: $(B)/route/fde_engine.odb
$(B)/route/fde_engine.odb: $(B)/route/inputs.sha
	rm -f $@
	$(ORFS) do-route
	$(call WRITE_DEF,$(ORFS_RESULTS)/5_route.odb,$(B)/route/fde_engine.def)
	cp $(ORFS_RESULTS)/5_route.odb $@

# FINISH
FINAL_FILES = $(B)/route/fde_engine.odb $(CONFIG) tools/tools.mk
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

# ECO
# Repair on the routed database of what is left at sign-off's corners (SS, TT, FF) in both modes,
# to the margins below in ps (run r12-correlation); only the touched nets are routed again. With
# nothing violated the final layout passes through unchanged. The repaired database is finished
# and streamed by the stock flow as its variant eco. The layout in eco/ is the one that the views,
# the sign-off and the own checks read.
ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 8
ECO_DIR = $(B)/eco
ECO_RESULTS = $(B)/orfs/results/asap7/fde_engine/eco
ECO_DONT_USE = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f $(CONFIG) \
  --eval 'eco-dont-use: ; @echo $$(FDE_DONT_USE)' eco-dont-use FDE_ROOT=$(FDE_ROOT) FDE_BUILD=$(B) $(SDC_ARGS) FDE_SPARES=$(abspath $(SPARES)))
ECO_FILES = $(B)/final/fde_engine.odb $(B)/final/fde_engine.gds flow/eco.tcl flow/scene_libraries.tcl flow/scene_modes.tcl $(ECO_REPAIR_TCL) $(CONFIG) tools/tools.mk \
  $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE)
.PHONY: eco
$(eval $(call digest,eco,$(ECO_FILES),$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN),$(B)/final/fde_engine.gds))
eco: $(ECO_DIR)/fde_engine.gds
$(ECO_DIR)/fde_engine.gds: $(ECO_DIR)/inputs.sha
	rm -f $@ $(ECO_DIR)/fde_engine.odb $(ECO_DIR)/fde_engine.def $(ECO_DIR)/fde_engine.v $(ECO_DIR)/fde_engine.spef \
	  $(ECO_DIR)/report.txt
	mkdir -p $(ECO_RESULTS)
	FDE_ODB=$(B)/final/fde_engine.odb FDE_ECO_ODB=$(ECO_RESULTS)/5_route.odb FDE_ECO_REPORT=$(ECO_DIR)/report.txt \
	  FDE_ECO_SPEF=$(ECO_DIR)/extraction.spef FDE_ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) \
	  $(SDC_ARGS) FDE_DONT_USE='$(ECO_DONT_USE)' \
	  FDE_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) FDE_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(PNR_CMD) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	if grep -q '^status pass-through' $(ECO_DIR)/report.txt; then \
	  for kind in odb def v; do cp $(B)/final/fde_engine.$$kind $(ECO_DIR)/fde_engine.$$kind; done; \
	  cp $(ORFS_RESULTS)/6_final.spef $(ECO_DIR)/fde_engine.spef; \
	  cp $(B)/final/fde_engine.gds $(ECO_DIR)/fde_engine.gds.new; \
	else \
	  cp $(ORFS_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ORFS) FLOW_VARIANT=eco do-finish do-gds && \
	  for kind in odb def v spef; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_DIR)/fde_engine.$$kind || exit 1; done && \
	  cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/fde_engine.gds.new; \
	fi
	FDE_DEF=$(ECO_DIR)/fde_engine.def FDE_PNG=$(ECO_DIR)/fde_engine.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/picture.tcl > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	grep -E '^(status|nets|cells|router DRC)' $(ECO_DIR)/report.txt
	mv $@.new $@

# LAYOUT
# The views, the sign-off and the own checks read the ECO stage's layout.
LAYOUT_DIR = $(ECO_DIR)
LAYOUT_B = $(B)

# CHECKS
check-floorplan: $(B)/place/fde_engine.def
	$(PYTHON) scripts/check_floorplan.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) --config $(CONFIG) \
	  --floorplan $(B)/floorplan/fde_engine.floorplan.mk

# The grid check of the floorplan stage (flow/pdn_check.tcl) on the floorplan database as built,
# where it must pass, and on copies damaged in memory, where it must fail: a companion strap
# removed, one moved 10 nm, a strap 0.1 um short of the north die edge, and a strap added between
# two of release 1.3.1's.
GRID_CHECK_CASES = companion-removed companion-moved strap-short strap-added
.PHONY: grid-check-self-test
grid-check-self-test:
	@test -f $(B)/floorplan/fde_engine.odb || { echo "grid-check-self-test: $(B)/floorplan/fde_engine.odb is missing"; exit 1; }
	@mkdir -p $(B)/grid-check; failed=0; \
	for case in none $(GRID_CHECK_CASES); do \
	  GRID_ODB=$(B)/floorplan/fde_engine.odb GRID_CASE=$$case GRID_CHECK=flow/pdn_check.tcl \
	    $(PNR_CMD) scripts/grid_check_self_test.tcl > $(B)/grid-check/$$case.log 2>&1; rc=$$?; \
	  grep -h '^GRID' $(B)/grid-check/$$case.log; \
	  if [ $$case = none ] && [ $$rc != 0 ]; then echo "grid check self-test: the database as built fails (exit $$rc)"; failed=1; fi; \
	  if [ $$case != none ] && [ $$rc != 3 ]; then echo "grid check self-test: '$$case' not failed by the check (exit $$rc)"; failed=1; fi; \
	done; \
	[ $$failed = 0 ] && echo "PASS grid check self-test: the database passes and $(words $(GRID_CHECK_CASES)) damaged copies fail" || exit 1

ci-flow: check-floorplan grid-check-self-test
	$(PYTHON) scripts/check_floorplan.py --self-test --def $(B)/place/fde_engine.def --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --config $(CONFIG) --floorplan $(B)/floorplan/fde_engine.floorplan.mk
	if [ -f $(SIGNOFF_CONFIG) ]; then $(MAKE) early; else echo "early sign-off not run: $(SIGNOFF_CONFIG) is missing"; fi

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

equiv-final: $(LAYOUT_DIR)/fde_engine.gds $(EQUIV_DIR)/synth.passed
	$(call EQUIV_CHECK,$(EQUIV_DIR)/final,$(call EQUIV_FROM_NETLIST,$(B)/synth/fde_engine.v),$(LAYOUT_DIR)/fde_engine.v)

# FORMAL
# The FIFO proofs, their reach runs and the faults that must fail take about 10 minutes at three
# jobs (tests/formal/README.rst).
formal:
	FORMAL_BUILD_DIR=$(BUILD)/formal FORMAL_JOBS=$(NUM_CORES) bash tests/formal/run.sh

# OWN CHECKS
# Targets that sign-off does not measure, on the routed results: clock trees and crossing buses
# (SS, TT, FF), hold at TT in all three modes, cell shares, starting utilization, the scan shift,
# one scan capture against the netlist of synthesis and unknowns after reset. The timing sessions
# run beside the other checks, one thread each. The hold report and its self-test follow, once the
# TT timing is there.
OWN_BUILD ?= $(B)/own
OWN_SPEF ?= $(LAYOUT_DIR)/fde_engine.spef
OWN_NETLIST ?= $(LAYOUT_DIR)/fde_engine.v
OWN_REFERENCE ?= $(B)/synth/fde_engine.v
OWN_CAPTURE = SIM_CMD='$(SIM_CMD) --threads 1' tests/scan/capture.sh
OWN_CELLS_ARGS ?= --utilization-pct 56
OWN_TIMING = OWN_DEF=$(LAYOUT_DIR)/fde_engine.def OWN_SPEF=$(OWN_SPEF) openroad -no_init -exit -threads 1 scripts/own_timing.tcl
OWN_SDC = $(FDE_ROOT)/constraints/$(SDC_GRADE).$(1).sdc
OWN_RUN = { $(2) > $(OWN_BUILD)/$(1).log 2>&1; echo $$? > $(OWN_BUILD)/$(1).rc; }

# Release 1.3.1 added three registers by metal, the header's keep bit at token ages 3 to 5 (its
# flow/patch-1.3.1.csv, on spare flops outside the chains). In fde_engine since release 1.6 they are synthesized
# with the rest, and the scan check fails unless each is a scan flop of a traced chain.
SCAN_REQUIRE = u_cfg.tok[73] u_cfg.tok[93] u_cfg.tok[113]

# The hold report reads every stage's layout and the hold repair's log of each stage that
# repairs, and the TT timing of both modes.
ORFS_LOGS = $(LAYOUT_B)/orfs/logs/asap7/fde_engine/base
HOLD_REPORT = $(PYTHON) scripts/hold_report.py --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --hold-name '$(PNR_HOLD_NAME)' --repair-message '$(PNR_HOLD_MESSAGE)' \
  --stages place=$(LAYOUT_B)/place/fde_engine.def cts=$(LAYOUT_B)/cts/fde_engine.def route=$(LAYOUT_B)/route/fde_engine.def \
  final=$(LAYOUT_B)/final/fde_engine.def eco=$(LAYOUT_DIR)/fde_engine.def \
  --logs cts=$(ORFS_LOGS)/4_1_cts.log route=$(ORFS_LOGS)/5_1_grt.log eco=$(LAYOUT_B)/eco/eco.log \
  --netlist $(LAYOUT_DIR)/fde_engine.v --timing func=$(OWN_BUILD)/timing_tt_func.log \
  shift=$(OWN_BUILD)/timing_tt_shift.log capture=$(OWN_BUILD)/timing_tt_capture.log
OWN_HOLD_ARGS ?=

.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_BUILD) && rm -f $(OWN_BUILD)/*.rc
	@for corner in ss tt ff; do \
	  $(call OWN_RUN,timing_$${corner}_func,OWN_CORNER=$$corner OWN_MODE=func OWN_SDC=$(call OWN_SDC,func) $(OWN_TIMING)) & \
	done; \
	$(call OWN_RUN,cells,$(PYTHON) scripts/own_cells.py --final-def $(LAYOUT_DIR)/fde_engine.def \
	  --floorplan-def $(LAYOUT_B)/floorplan/fde_engine.def --lef $(CELL_LEFS) $(MACRO_LEFS) $(OWN_CELLS_ARGS)); \
	$(call OWN_RUN,scan,SIM_CMD='$(SIM_CMD) --threads 1' SCAN_REQUIRE='$(SCAN_REQUIRE)' tests/scan/run.sh $(OWN_NETLIST) $(OWN_BUILD)/scan); \
	$(call OWN_RUN,capture,$(OWN_CAPTURE) $(OWN_NETLIST) $(OWN_REFERENCE) $(OWN_BUILD)/capture); \
	$(call OWN_RUN,xprop_rtl,SIM_CMD='$(SIM_CMD) --threads 1' tests/xprop/run.sh rtl $(OWN_BUILD)/xprop_rtl); \
	$(call OWN_RUN,xprop_netlist,SIM_CMD='$(SIM_CMD) --threads 1' tests/xprop/run.sh $(OWN_NETLIST) $(OWN_BUILD)/xprop_netlist); \
	$(call OWN_RUN,timing_tt_shift,OWN_CORNER=tt OWN_MODE=shift OWN_SDC=$(call OWN_SDC,shift) $(OWN_TIMING)) & \
	$(call OWN_RUN,timing_tt_capture,OWN_CORNER=tt OWN_MODE=capture OWN_SDC=$(call OWN_SDC,capture) $(OWN_TIMING)); \
	wait
	@$(call OWN_RUN,hold_report,$(HOLD_REPORT) $(OWN_HOLD_ARGS)) & \
	$(call OWN_RUN,hold_report_self_test,$(HOLD_REPORT) --self-test); \
	wait
	@failed=0; \
	for check in timing_ss_func timing_tt_func timing_ff_func timing_tt_shift timing_tt_capture cells scan capture \
	  xprop_rtl xprop_netlist hold_report hold_report_self_test; do \
	  grep -h -E '^(FIGURE|MISS) ' $(OWN_BUILD)/$$check.log; \
	  rc=$$(cat $(OWN_BUILD)/$$check.rc 2>/dev/null || echo missing); \
	  if [ "$$rc" = 0 ]; then echo "PASS $$check"; else echo "FAIL $$check (exit $$rc, $(OWN_BUILD)/$$check.log)"; failed=1; fi; \
	done; \
	exit $$failed

# The capture check must fail on a swapped chain list and on a netlist with one inverter made a buffer.
# CLOCK TREES BY STAGE
# Latest sink and skew of the three functional trees at SS over every sink, the path of the
# latest sink and of every macro clock pin, and each clock gate, on one stage's layout (run
# r37-trees). Without TREE_SPEF the wires are estimated from placement, as at the tree stage.
TREE_DEF ?= $(LAYOUT_DIR)/fde_engine.def
TREE_SPEF ?= $(LAYOUT_DIR)/fde_engine.spef
TREE_REPORT ?= $(B)/trees/report.txt
.PHONY: tree-report
tree-report:
	@mkdir -p $(dir $(TREE_REPORT))
	TREE_DEF=$(TREE_DEF) TREE_SPEF=$(TREE_SPEF) TREE_SDC=$(FDE_ROOT)/$(SDC_FUNC) \
	  openroad -no_init -exit -threads 1 scripts/tree_report.tcl > $(TREE_REPORT) 2>&1 || { tail -20 $(TREE_REPORT); exit 1; }
	$(PYTHON) scripts/tree_compare.py this=$(TREE_REPORT)

# CAPTURE PATHS
# The worst capture path to every endpoint at FF, TT and SS, on the sign-off's parasitics, counted
# and judged by class (run r34-capture).
CAPTURE_PATHS_DIR ?= $(B)/capture_paths
CAPTURE_SPEF_DIR ?= $(SIGNOFF_DIR)/parasitics
.PHONY: capture-paths
capture-paths:
	@mkdir -p $(CAPTURE_PATHS_DIR) && rm -f $(CAPTURE_PATHS_DIR)/*.tsv
	@for corner in ff tt ss; do \
	  OWN_CORNER=$$corner OWN_DEF=$(LAYOUT_DIR)/fde_engine.def OWN_SDC=$(call OWN_SDC,capture) \
	  OWN_SPEF=$(CAPTURE_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef CAPTURE_PATHS=$(CAPTURE_PATHS_DIR)/$$corner.tsv \
	  openroad -no_init -exit -threads 1 scripts/capture_paths.tcl > $(CAPTURE_PATHS_DIR)/$$corner.log 2>&1 & \
	done; wait
	$(PYTHON) scripts/capture_paths.py --paths $(foreach c,ff tt ss,$(c)=$(CAPTURE_PATHS_DIR)/$(c).tsv)

.PHONY: capture-self-test
capture-self-test:
	$(OWN_CAPTURE) --self-test $(OWN_NETLIST) $(OWN_REFERENCE) $(OWN_BUILD)/capture-self-test

# SPARE CELLS ON THE SIGNED-OFF LAYOUT
# Every spare of the inventory in the signed-off DEF and netlist: its place, its ties, its open
# outputs, the flops' clocks and the distance rule as measured on the layout. The self-test damages
# copies of both, on which the check must fail for the reason of each damage.
SPARES_CHECK = $(PYTHON) scripts/check_spares.py --def $(LAYOUT_DIR)/fde_engine.def --netlist $(LAYOUT_DIR)/fde_engine.v \
  --inventory flow/spares.csv --lef $(CELL_LEFS) $(MACRO_LEFS) --rule-um $(SPARE_RULE_UM) \
  --own-domain fe fec
.PHONY: spares
spares:
	@mkdir -p $(OWN_BUILD); failed=0; \
	$(SPARES_CHECK) > $(OWN_BUILD)/spares.log 2>&1 || failed=1; \
	cat $(OWN_BUILD)/spares.log; \
	$(SPARES_CHECK) --self-test --work $(OWN_BUILD) > $(OWN_BUILD)/spares_self_test.log 2>&1 || failed=1; \
	cat $(OWN_BUILD)/spares_self_test.log; \
	exit $$failed

# BREAKDOWN
# Power and standard-cell area of the signed-off layout by class, and the hold buffers by the
# path that they sit on, from the sign-off's power results of the same build. The classes must
# add up to the sign-off's power_mw and cell_area_um2. The self-test damages copies of the inputs.
BREAKDOWN_DIR ?= $(B)/breakdown
BREAKDOWN = $(PYTHON) scripts/breakdown.py --netlist $(LAYOUT_DIR)/fde_engine.v --lef $(CELL_LEFS) $(MACRO_LEFS) \
  --hold-name '$(PNR_HOLD_NAME)' \
  --stages place=$(LAYOUT_B)/place/fde_engine.def cts=$(LAYOUT_B)/cts/fde_engine.def route=$(LAYOUT_B)/route/fde_engine.def \
  final=$(LAYOUT_B)/final/fde_engine.def eco=$(LAYOUT_DIR)/fde_engine.def \
  --power $(SIGNOFF_DIR)/power/instances.tsv --report $(SIGNOFF_DIR)/report.json \
  --macro-libs $(sort $(wildcard $(SIGNOFF_DIR)/power/macro*.lib)) --activity $(SIGNOFF_DIR)/activity/activity.tcl \
  --limits signoff/$(GRADE).limits.toml
.PHONY: breakdown breakdown-self-test
breakdown:
	mkdir -p $(BREAKDOWN_DIR)
	$(BREAKDOWN) --out $(BREAKDOWN_DIR)/report.txt

breakdown-self-test:
	$(BREAKDOWN) --self-test --work $(BREAKDOWN_DIR)/self-test

# PICTURES
# Standard cells by unit and the core_clk tree, from the routed DEF. RUN names the run in the
# titles.
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
PICTURE_DIR = $(B)/pictures
.PHONY: pictures unit-cells
pictures: $(PICTURE_DIR)/units.png
$(PICTURE_DIR)/units.png: $(LAYOUT_DIR)/fde_engine.def scripts/pictures.py scripts/unit_map.py
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/pictures.py --def $< --lef $(CELL_LEFS) $(MACRO_LEFS) \
	  --units $@ --clock $(@D)/clock_tree.png --spares $(@D)/spares.png $(if $(RUN),--run $(RUN))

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

# ABUTMENT
# Three engines stacked as the lane places them (R0, MX, R0, one engine height apart), and the
# kit's DRC deck run with KLayout on the shapes within 5 um of the two seams. The reference is the
# same strips with the copies 50 um apart, beyond the reach of every rule, and the stack may show
# no marker that the reference does not. The self-test moves the middle copy 6.0 um north, so
# that its rows overlap the top copy's by 1.68 um (the margins are 2.16 um), and must see new
# markers. A move that overlaps only the margins depends on the routing there: 0.63 um gave none
# on the layout of release 1.2, 2.5 um none on the 1.1 GHz grade (nearest shapes 1.813 um inside
# its south edge), and 4.0 um none on release 1.7 (no signal wire in the margins, the nearest
# 2.205 um inside each edge). The moved stack is named by its move, so that a new move builds
# it again.
# The deck was far from done after 41 minutes on one whole engine (run r26-abutment), hence the
# strips. The three deck runs take one thread each, side by side.
ABUT_DIR = $(B)/abutment
ABUT_GDS = $(LAYOUT_DIR)/fde_engine.gds
ABUT_STRIP = 5
ABUT_APART = 50
ABUT_MOVE = 6.0
ABUT_SHIFT = 0 $(ABUT_MOVE)
ABUT_THREADS ?= 1
ABUT_JOBS ?= 3
ABUT = $(PYTHON) scripts/stack_drc.py
ABUT_STACK = $(ABUT) stack --gds $< --out $@ --strip $(ABUT_STRIP)
.PHONY: abutment abutment-self-test
$(ABUT_DIR)/seams.gds: $(ABUT_GDS)
	mkdir -p $(@D)
	$(ABUT_STACK)
$(ABUT_DIR)/apart.gds: $(ABUT_GDS)
	mkdir -p $(@D)
	$(ABUT_STACK) --apart $(ABUT_APART)
$(ABUT_DIR)/moved-$(ABUT_MOVE).gds: $(ABUT_GDS)
	mkdir -p $(@D)
	$(ABUT_STACK) --shift $(ABUT_SHIFT)
$(ABUT_DIR)/%.lyrdb: $(ABUT_DIR)/%.gds
	$(ABUT) deck --gds $< --report $@ --threads $(ABUT_THREADS)

abutment-self-test:
	$(MAKE) --no-print-directory -j $(ABUT_JOBS) $(ABUT_DIR)/apart.lyrdb $(ABUT_DIR)/moved-$(ABUT_MOVE).lyrdb
	$(ABUT) compare --gds $(ABUT_GDS) --reference $(ABUT_DIR)/apart.lyrdb --apart $(ABUT_APART) \
	  --stack $(ABUT_DIR)/moved-$(ABUT_MOVE).lyrdb --shift $(ABUT_SHIFT) --self-test

abutment:
	$(MAKE) --no-print-directory -j $(ABUT_JOBS) $(addprefix $(ABUT_DIR)/,seams.lyrdb apart.lyrdb moved-$(ABUT_MOVE).lyrdb)
	@failed=0; \
	$(MAKE) --no-print-directory abutment-self-test || failed=1; \
	$(MAKE) --no-print-directory abutment-straps || failed=1; \
	$(ABUT) compare --gds $(ABUT_GDS) --reference $(ABUT_DIR)/apart.lyrdb --apart $(ABUT_APART) \
	  --stack $(ABUT_DIR)/seams.lyrdb || failed=1; \
	exit $$failed

# VIEWS, RELEASES, SIGN-OFF, CONTINUOUS INTEGRATION, FEED OFFSETS, CONGESTION, SUPPLY STRAPS AND
# DROP ESTIMATE
include views.mk release.mk feeds.mk congestion.mk straps.mk drop.mk

versions:
	@$(TOOL_VERSIONS)

FORCE:
