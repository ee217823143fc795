# Included by the Makefile, whose variables it uses.

# M8 FEED OFFSETS
# Under one uniform M8 grid the engines of a column meet its straps at every offset within one
# pitch. For each offset the feed points are written from the signed-off layout, and the sign-off's
# IR check runs alone on a copy of the configuration that includes them in place of the committed
# ones. FEED_WORST is the worst offset of run r27-feeds. The committed feed points stay untouched.
FEED_DIR = $(B)/feeds
FEED_OFFSETS ?= 0 1 2 3 4 5 6 7 8 9
FEED_WORST ?= 3.4
FEED_CORES ?= 1
FEED_JOBS ?= 4
.PHONY: feeds feeds-worst

define feed_run
.PHONY: feeds-vdd-$(1)
feeds-vdd-$(1): $(LAYOUT_DIR)/fde_engine.gds
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	rm -rf $(FEED_DIR)/vdd-$(1)
	mkdir -p $(FEED_DIR)/vdd-$(1)
	$(PYTHON) scripts/power_sources.py --def $(LAYOUT_DIR)/fde_engine.def --vdd-offset $(1) \
	  --out $(FEED_DIR)/vdd-$(1)/sources.toml
	sed 's|"$(SIGNOFF_SOURCES)"|"$(FEED_DIR)/vdd-$(1)/sources.toml"|' $(SIGNOFF_CONFIG) \
	  > $(FEED_DIR)/vdd-$(1)/$(GRADE).toml
	grep -q '"$(FEED_DIR)/vdd-$(1)/sources.toml"' $(FEED_DIR)/vdd-$(1)/$(GRADE).toml
	! grep -q '$(SIGNOFF_SOURCES)' $(FEED_DIR)/vdd-$(1)/$(GRADE).toml
	signoff run $(FEED_DIR)/vdd-$(1)/$(GRADE).toml --only ir -j $(FEED_CORES) --out $(FEED_DIR)/vdd-$(1)/signoff \
	  > $(FEED_DIR)/vdd-$(1)/signoff.log 2>&1; status=$$$$?; tail -4 $(FEED_DIR)/vdd-$(1)/signoff.log; exit $$$$status
endef
$(foreach offset,$(sort $(FEED_OFFSETS) $(FEED_WORST)),$(eval $(call feed_run,$(offset))))

feeds:
	failed=0; \
	$(MAKE) --no-print-directory -k -j $(FEED_JOBS) $(addprefix feeds-vdd-,$(FEED_OFFSETS)) || failed=1; \
	$(PYTHON) scripts/feed_table.py $(addprefix $(FEED_DIR)/vdd-,$(FEED_OFFSETS)) || failed=1; \
	exit $$failed

feeds-worst: feeds-vdd-$(FEED_WORST)
	$(PYTHON) scripts/feed_table.py $(FEED_DIR)/vdd-$(FEED_WORST)

# FEED SWEEP
# The derivative's drop must stay within FEED_SWEEP_LIMIT_PCT on each rail at every offset of a
# uniform 10 um M8 grid, in both orientations of a column, so that the parent keeps its share of
# the sign-off's limit (plan, section Compact derivative). The offset runs from the engine's placed
# lower edge to the first VDD strap above it. Each offset runs the sign-off's IR check alone on a
# copy of the configuration fed at the offset's points. A configuration cannot tighten the locked
# drop limit, so the table judges each rail against the limit from the run's report and fails on
# any run whose figures it cannot read. FEED_SWEEP_TIME=/usr/bin/time records each run's time and
# memory in time.txt.
FEED_SWEEP_LIMIT_PCT = 1.3
FEED_SWEEP_OFFSETS ?= 0 0.5 1 1.5 2 2.5 3 3.5 4 4.5 5 5.5 6 6.5 7 7.5 8 8.5 9 9.5
FEED_SWEEP_ORIENTATIONS ?= R0 MX
FEED_SWEEP_DEF ?= $(LAYOUT_DIR)/fde_engine.def
FEED_SWEEP_DIR ?= $(B)/feed-sweep
FEED_SWEEP_JOBS ?= 4
FEED_SWEEP_CORES ?= 1
FEED_SWEEP_TIME ?=
# Every run exports the layout, extracts it and simulates the workload again, about 0.8 GB, so
# only the report, the logs and the voltage maps are kept.
FEED_SWEEP_PRUNE ?= layout parasitics activity gatesim placement power ir/*.current.csv
FEED_SWEEP_PATH = $(abspath $(FEED_SWEEP_DIR))
FEED_SWEEP_RUNS = $(foreach orientation,$(FEED_SWEEP_ORIENTATIONS),$(foreach offset,$(FEED_SWEEP_OFFSETS),$(orientation)-$(offset)))
.PHONY: feed-sweep feed-sweep-self-test

# $(1) target, $(2) run folder, $(3) orientation, $(4) offset, $(5) DEF
define feed_sweep_run
.PHONY: $(1)
$(1):
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	test -f $(5) || { echo "$(5) is missing"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)
	$(PYTHON) scripts/power_sources.py --def $(5) --orientation $(3) --vdd-offset $(4) --out $(2)/sources.toml
	sed -e 's|"$(SIGNOFF_SOURCES)"|"$(2)/sources.toml"|' -e 's|^def = ".*"$$$$|def = "$(5)"|' $(SIGNOFF_CONFIG) \
	  > $(2)/$(GRADE).toml
	grep -q '"$(2)/sources.toml"' $(2)/$(GRADE).toml
	test "$$$$(grep -c '^def = ' $(2)/$(GRADE).toml)" = 1 && grep -qx 'def = "$(5)"' $(2)/$(GRADE).toml
	! grep -q '$(SIGNOFF_SOURCES)' $(2)/$(GRADE).toml
	$(if $(FEED_SWEEP_TIME),$(FEED_SWEEP_TIME) -v -o $(2)/time.txt) \
	  signoff run $(2)/$(GRADE).toml --only ir -j $(FEED_SWEEP_CORES) --out $(2)/signoff \
	  > $(2)/signoff.log 2>&1; status=$$$$?; tail -4 $(2)/signoff.log; \
	$(if $(FEED_SWEEP_PRUNE),(cd $(2)/signoff && rm -rf $(FEED_SWEEP_PRUNE));) exit $$$$status
endef
$(foreach run,$(FEED_SWEEP_RUNS),$(eval $(call feed_sweep_run,feed-sweep-$(run),$(FEED_SWEEP_PATH)/$(run),$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(abspath $(FEED_SWEEP_DEF)))))

feed-sweep:
	@mkdir -p $(FEED_SWEEP_PATH); failed=0; \
	$(MAKE) --no-print-directory -k -j $(FEED_SWEEP_JOBS) $(addprefix feed-sweep-,$(FEED_SWEEP_RUNS)) || failed=1; \
	$(PYTHON) scripts/feed_table.py --limit-pct $(FEED_SWEEP_LIMIT_PCT) $(addprefix $(FEED_SWEEP_PATH)/,$(FEED_SWEEP_RUNS)) \
	  > $(FEED_SWEEP_PATH)/table.txt || failed=1; \
	cat $(FEED_SWEEP_PATH)/table.txt; exit $$failed

# The self-test thins the M7 supply straps and pins to the layer's minimum width over the north
# third of a copy of the DEF and runs the sweep there at a few offsets. Removing them instead
# would leave parts of the lower grid unconnected, and the IR check would then fail for that and
# not for the drop. The sign-off's own limit may fail on the copy, so only the table judges, and
# it passes only if every one of those runs was read and is over the limit.
FEED_SWEEP_WEAK_NORTH_UM = 40
FEED_SWEEP_WEAK_WIDTH_NM = 32
FEED_SWEEP_WEAK_RUNS ?= R0-2.5 MX-2.5
FEED_SWEEP_WEAK_DIR = $(FEED_SWEEP_PATH)/self-test
$(foreach run,$(FEED_SWEEP_WEAK_RUNS),$(eval $(call feed_sweep_run,feed-sweep-weak-$(run),$(FEED_SWEEP_WEAK_DIR)/$(run),$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(FEED_SWEEP_WEAK_DIR)/fde_engine.def)))

feed-sweep-self-test:
	mkdir -p $(FEED_SWEEP_WEAK_DIR)
	$(PYTHON) scripts/weak_grid.py --def $(FEED_SWEEP_DEF) --north-um $(FEED_SWEEP_WEAK_NORTH_UM) \
	  --width-nm $(FEED_SWEEP_WEAK_WIDTH_NM) --out $(FEED_SWEEP_WEAK_DIR)/fde_engine.def
	-$(MAKE) --no-print-directory -k -j $(FEED_SWEEP_JOBS) $(addprefix feed-sweep-weak-,$(FEED_SWEEP_WEAK_RUNS))
	$(PYTHON) scripts/feed_table.py --limit-pct $(FEED_SWEEP_LIMIT_PCT) --expect-over \
	  $(addprefix $(FEED_SWEEP_WEAK_DIR)/,$(FEED_SWEEP_WEAK_RUNS))

# The early run times each mode at each corner in a session of one thread; six cores run them
# all at once.
EARLY_CORES ?= 6
early: $(B)/place/fde_engine.def
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/fde_engine.def -j $(EARLY_CORES)

