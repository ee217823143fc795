# Included by the Makefile, whose variables it uses.

# DROP ESTIMATE
# The router's static drop analysis of a layout at any stage from placement on, each rail fed at the
# nominal feed points and at offsets of the parent's 10 um M8 grid (ORIENTATION-OFFSET). Without a
# workload the cells draw library power at TT with every net toggling DROP_ACTIVITY times per clock
# period, so the figures are estimates. They are also given times DROP_CALIBRATION_VDD and _VSS, the
# sign-off's IR figure over the estimate's on release 1.3.1's signed-off layout (run r48-trial).
DROP_DEF ?= $(LAYOUT_DIR)/fde_engine.def
DROP_SDC ?= $(SDC_FUNC)
DROP_DIR ?= $(B)/drop
DROP_NOMINAL ?= $(SIGNOFF_SOURCES)
DROP_ACTIVITY ?= 0.5
DROP_SOURCE_UM ?= 0.5
DROP_CALIBRATION_VDD ?= 1.373
DROP_CALIBRATION_VSS ?= 1.130
# On release 1.6's outline (125.55 um) the last M8 strap of VDD leaves the die at 5.55 um and that of
# VSS at 0.55 um, which leaves the north or south memories 10 um along M7 from the last feed.
DROP_OFFSETS ?= R0-0.55 MX-0.55 R0-5.55 MX-5.55 R0-2 R0-3 R0-4 R0-5 R0-7.5 MX-2.2 MX-2.5
DROP_SWEEP = $(foreach orientation,R0 MX,$(foreach offset,0 0.5 1 1.5 2 2.5 3 3.5 4 4.5 5 5.5 6 6.5 7 7.5 8 8.5 9 9.5,$(orientation)-$(offset)))
DROP_FEEDS = nominal=$(abspath $(DROP_NOMINAL)) $(foreach run,$(DROP_OFFSETS),$(run)=$(abspath $(DROP_DIR))/feeds/$(run).toml)

.PHONY: drop-estimate drop-sweep
drop-estimate:
	test -f $(DROP_DEF) || { echo "drop-estimate: $(DROP_DEF) is missing"; exit 1; }
	test -f $(DROP_NOMINAL) || { echo "drop-estimate: $(DROP_NOMINAL) is missing"; exit 1; }
	rm -rf $(DROP_DIR)
	mkdir -p $(DROP_DIR)/feeds
	$(foreach run,$(DROP_OFFSETS),$(PYTHON) scripts/power_sources.py --def $(DROP_DEF) \
	  --orientation $(firstword $(subst -, ,$(run))) --vdd-offset $(lastword $(subst -, ,$(run))) \
	  --out $(DROP_DIR)/feeds/$(run).toml > /dev/null &&) true
	DROP_DEF=$(abspath $(DROP_DEF)) DROP_SDC=$(abspath $(DROP_SDC)) DROP_ACTIVITY=$(DROP_ACTIVITY) \
	  DROP_SOURCE_UM=$(DROP_SOURCE_UM) DROP_WORK=$(abspath $(DROP_DIR))/work DROP_FEEDS='$(DROP_FEEDS)' \
	  DROP_CALIBRATION='VDD $(DROP_CALIBRATION_VDD) VSS $(DROP_CALIBRATION_VSS)' \
	  DROP_REPORT=$(abspath $(DROP_DIR))/drop.tsv $(PNR_CMD) scripts/drop_estimate.tcl > $(DROP_DIR)/drop.log 2>&1 \
	  || { tail -20 $(DROP_DIR)/drop.log; exit 1; }
	grep -E '^(DROP|WORST) ' $(DROP_DIR)/drop.log
	test "$$(tail -n +2 $(DROP_DIR)/drop.tsv | wc -l)" -eq $(words nominal nominal $(DROP_OFFSETS) $(DROP_OFFSETS)) \
	  || { echo "drop-estimate: $(DROP_DIR)/drop.tsv lacks a rail of some run"; exit 1; }

drop-sweep: DROP_OFFSETS = $(DROP_SWEEP)
drop-sweep: drop-estimate
