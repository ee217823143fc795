# Included by the Makefile, whose variables it uses.

# VIEWS
# One session for each corner, from constraints without the slow library's driving cells, which
# writes the corner's SPEF and its timing views of the functional mode, shift and capture; the
# netlist, abstract and per-mode constraints come from the slow session. Every view is named after
# the cell that it hands off, VIEW_CELL, so that a library can hold it beside the fde_engine of
# releases 1.3.1 and 1.4. The timing models are written under that name. The abstract, netlist,
# SPEF and SDC name the layout's top, and the lines that name it are rewritten; the GDS is copied
# with its top cell renamed in KLayout. The abstract is then closed on M1 to M7 except at the pins.
VIEW_TOP = fde_engine
VIEW_CELL = $(GRADE)
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift capture
VIEW_SDC_DIR = $(B)/view-sdc
VIEW_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
VIEW_RENAMED = $(addprefix $(B)/views/$(VIEW_CELL).,lef v $(addsuffix .spef,$(VIEW_CORNERS)) \
  $(foreach mode,$(VIEW_MODES),$(mode).sdc $(mode).resolved.sdc))
$(eval $(call digest,views,$(LAYOUT_DIR)/fde_engine.odb $(LAYOUT_DIR)/fde_engine.gds $(SDC_FUNC) $(SDC_SHIFT) $(SDC_CAPTURE) flow/views.tcl $(VIEWS_TIMER_TCL) scripts/close_abstract.py scripts/rename_view.py,$(VIEW_CORNERS) $(VIEW_CELL),$(LAYOUT_DIR)/fde_engine.gds))
views: $(B)/views/done
$(B)/views/done: $(B)/views/inputs.sha
	rm -f $@ $(addprefix $(B)/views/*.,lef lib v gds spef sdc)
	mkdir -p $(VIEW_SDC_DIR)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEW_SDC_DIR)/fde_engine.func.sdc
	grep -v set_driving_cell $(SDC_SHIFT) > $(VIEW_SDC_DIR)/fde_engine.shift.sdc
	grep -v set_driving_cell $(SDC_CAPTURE) > $(VIEW_SDC_DIR)/fde_engine.capture.sdc
	for corner in $(VIEW_CORNERS); do \
	  FDE_CORNER=$$corner FDE_ODB=$(LAYOUT_DIR)/fde_engine.odb FDE_VIEWS=$(B)/views FDE_VIEW_CELL=$(VIEW_CELL) \
	    FDE_SDC_DIR=$(VIEW_SDC_DIR) FDE_TIMER_TCL=$(VIEWS_TIMER_TCL) \
	    $(PNR_CMD) flow/views.tcl > $(B)/views/$$corner.log 2>&1 || { tail -20 $(B)/views/$$corner.log; exit 1; }; \
	done
	$(VIEW_PYTHON) scripts/rename_view.py --top $(VIEW_TOP) --cell $(VIEW_CELL) \
	  --gds $(LAYOUT_DIR)/fde_engine.gds $(B)/views/$(VIEW_CELL).gds $(VIEW_RENAMED)
	$(PYTHON) scripts/close_abstract.py --lef $(B)/views/$(VIEW_CELL).lef --cell $(VIEW_CELL) \
	  --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef
	touch $@

# VIEW CHECKS
# The views as a parent reads them: the LEF abstract against the floorplan's pin sides, each
# corner's Liberty views of every mode timed in a parent against the block's own timing (port
# arcs, reset ports against each clock, and the scan_clk tables of the shift and capture views),
# and the netlist, SPEF and SDC of each mode read together in the timer. Every view must name
# VIEW_CELL and no other cell (the layout's top for fde_engine), and the GDS view must equal the
# signed-off GDS but for the top cell's name, cell by cell and in a flat XOR of every layer. They check the views that
# are there and build none. The self-test damages copies, on which each check must fail.
VIEW_DIR ?= $(B)/views
VIEW_WORK ?= $(B)/view-checks
VIEW_JOBS ?= 2
VIEW_GDS_THREADS ?= 4
STA ?= sta
VIEW_LEF_CHECK = $(PYTHON) scripts/check_view_lef.py --lef $(VIEW_DIR)/$(VIEW_CELL).lef --cell $(VIEW_CELL) \
  --tech-lef $(LEF_DIR)/asap7_tech_1x_201209.lef --pins $(LAYOUT_B)/floorplan/fde_engine.pins.tcl \
  --netlist $(VIEW_DIR)/$(VIEW_CELL).v --work $(VIEW_WORK)
VIEW_LIBERTY_CHECK = $(PYTHON) scripts/check_view_liberty.py --views $(VIEW_DIR) --cell $(VIEW_CELL) --timer $(STA) \
  --jobs $(VIEW_JOBS) --work $(VIEW_WORK)/liberty --resets core_rst_n fe_rst_n fec_rst_n
VIEW_NAMES_CHECK = $(PYTHON) scripts/check_view_names.py --netlist $(VIEW_DIR)/$(VIEW_CELL).v --cell $(VIEW_CELL) \
  --timer $(STA) --jobs $(VIEW_JOBS)
VIEW_RESOLVED = --spef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(VIEW_CELL).$(corner).spef) \
  --sdc $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(VIEW_CELL).$(mode).resolved.sdc) --work $(VIEW_WORK)/names
VIEW_SOURCES = --spef $(VIEW_DIR)/$(VIEW_CELL).slow.spef \
  --sdc $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(VIEW_CELL).$(mode).sdc) --work $(VIEW_WORK)/names-sources
VIEW_CELL_CHECK = $(VIEW_PYTHON) scripts/check_view_cell.py --views $(VIEW_DIR) --cell $(VIEW_CELL) --top $(VIEW_TOP) \
  --corners $(VIEW_CORNERS) --work $(VIEW_WORK)
VIEW_GDS_CHECK = $(VIEW_PYTHON) scripts/check_view_gds.py --gds $(VIEW_DIR)/$(VIEW_CELL).gds --cell $(VIEW_CELL) \
  --reference $(LAYOUT_DIR)/fde_engine.gds --threads $(VIEW_GDS_THREADS) --work $(VIEW_WORK)
# The pin table of the integration notes is written again from the LEF view and must equal the
# committed one below its header, which names the run that wrote it. It fails where the supply
# straps do not cover those of release 1.3.1 (straps.mk).
VIEW_PIN_TABLE = $(PYTHON) scripts/pin_table.py --lef $(VIEW_DIR)/$(VIEW_CELL).lef --ports rtl/fde_engine.sv \
  --top $(VIEW_TOP) --cell $(VIEW_CELL) --run check-views --out $(VIEW_WORK)/pins.rst \
  --reference-lef $(STRAP_REFERENCE) --reference-cell $(STRAP_REFERENCE_CELL) \
  --reference-name $(STRAP_REFERENCE_NAME) && \
  sed -n '/^The macro /,$$p' doc/pins.rst > $(VIEW_WORK)/pins.committed && \
  sed -n '/^The macro /,$$p' $(VIEW_WORK)/pins.rst > $(VIEW_WORK)/pins.written && \
  test -s $(VIEW_WORK)/pins.written && diff $(VIEW_WORK)/pins.committed $(VIEW_WORK)/pins.written

.PHONY: check-views check-views-self-test
check-views:
	@mkdir -p $(VIEW_WORK); failed=0; \
	$(VIEW_CELL_CHECK) || failed=1; \
	$(VIEW_GDS_CHECK) || failed=1; \
	$(VIEW_LEF_CHECK) || failed=1; \
	$(VIEW_LIBERTY_CHECK) || failed=1; \
	$(VIEW_NAMES_CHECK) $(VIEW_RESOLVED) || failed=1; \
	$(VIEW_NAMES_CHECK) $(VIEW_SOURCES) || failed=1; \
	{ $(VIEW_PIN_TABLE); } || { echo "pin table: failed, or doc/pins.rst differs from the LEF view"; failed=1; }; \
	$(STRAP_SUPPLY) --self-test || failed=1; \
	exit $$failed

check-views-self-test:
	@mkdir -p $(VIEW_WORK); failed=0; \
	$(VIEW_CELL_CHECK) --self-test || failed=1; \
	$(VIEW_GDS_CHECK) --self-test || failed=1; \
	$(VIEW_LEF_CHECK) --self-test || failed=1; \
	$(VIEW_LIBERTY_CHECK) --self-test || failed=1; \
	$(VIEW_NAMES_CHECK) $(VIEW_RESOLVED) --self-test || failed=1; \
	exit $$failed
