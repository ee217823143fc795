# ROUTING CONGESTION
# OpenROAD routes a global-routed DEF again with the flow's layer settings, because it cannot read
# the router's database or guides. It draws the routing-congestion heat map and dumps it by gcell,
# and each gcell outside the macros is given the unit with the most cell area around it (run
# r45-trial). The flow keeps no global-routed DEF, so one must be written from the global-route
# database (5_1_grt.odb of the stock flow's results, with flow/write_def.tcl) and given as
# CONGESTION_DEF. CONGESTION_AREA (x0 y0 x1 y1 in um), when given, is reported with the cells and
# macros around it.
CONGESTION_DIR ?= $(B)/congestion
.PHONY: congestion-map
congestion-map:
	@test -n "$(CONGESTION_DEF)" || { echo "congestion-map: CONGESTION_DEF, the global-routed DEF, is not given"; exit 1; }
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_DEF=$(abspath $(CONGESTION_DEF)) CONGESTION_PNG=$(CONGESTION_DIR)/congestion.png \
	  CONGESTION_CSV=$(CONGESTION_DIR)/routing.csv QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit -threads $(NUM_CORES) scripts/congestion_map.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 \
	  || { tail -20 $(CONGESTION_DIR)/congestion.log; exit 1; }
	$(PICTURE_PYTHON) scripts/unit_congestion.py --def $(CONGESTION_DEF) --heatmap $(CONGESTION_DIR)/routing.csv \
	  --lef $(CELL_LEFS) $(MACRO_LEFS) $(if $(CONGESTION_AREA),--area $(CONGESTION_AREA)) --out $(CONGESTION_DIR)/units.txt
	cat $(CONGESTION_DIR)/units.txt
