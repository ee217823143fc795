# Included by the Makefile, whose variables it uses.

# FEED SWEEP
# The drop of each rail must stay within its limit at every offset of a uniform 10 um M8 grid,
# VSS 5 um above VDD, in both orientations of a column, so that a parent of release 1.3.1 keeps
# all of its share of the sign-off's 2% (plan, section Base layers 1.6). The offset runs from the
# engine's placed lower edge to the first VDD strap above it. Each offset runs the sign-off's IR
# check alone on a copy of the configuration fed at the offset's points. A configuration cannot
# tighten the locked drop limit, so the table judges each rail against its limit from the run's
# report and fails on any run whose figures it cannot read. FEED_SWEEP_TIME=/usr/bin/time records
# each run's time and memory in time.txt.
FEED_SWEEP_LIMIT_VDD_MV = 8.2
FEED_SWEEP_LIMIT_VSS_MV = 8.4

# In MX the VDD feed rows lie at 125.55 - o - 10k um in the block's frame, so an MX run at offset
# o is fed as the R0 run at (5.55 - o) mod 10, VSS included. The MX offsets therefore sit a
# quarter step off the R0 ones, and the two orientations sample the feed sets about 0.25 um apart.
FEED_SWEEP_R0_OFFSETS ?= 0 0.5 1 1.5 2 2.5 3 3.5 4 4.5 5 5.5 6 6.5 7 7.5 8 8.5 9 9.5
FEED_SWEEP_MX_OFFSETS ?= 0.25 0.75 1.25 1.75 2.25 2.75 3.25 3.75 4.25 4.75 5.25 5.75 6.25 6.75 7.25 \
  7.75 8.25 8.75 9.25 9.75
FEED_SWEEP_DEF ?= $(LAYOUT_DIR)/fde_engine.def
FEED_SWEEP_DIR ?= $(B)/feed-sweep
FEED_SWEEP_JOBS ?= 4
# With up to three runs at a time on the derivative's layout of run r47-release, a run at two
# threads took 10.5 to 12.5 minutes at 1.4 cores on average and 4.2 to 4.3 GB at its peak over its
# processes, against 15 to 17 minutes and 4.5 GB at one thread.
FEED_SWEEP_CORES ?= 2
FEED_SWEEP_TIME ?=
# Every run exports the layout, extracts it and simulates the workload again, about 0.8 GB, so
# only the report, the logs and the voltage maps are kept.
FEED_SWEEP_PRUNE ?= layout parasitics activity gatesim placement power ir/*.current.csv
FEED_SWEEP_PATH = $(abspath $(FEED_SWEEP_DIR))
FEED_SWEEP_RUNS = $(addprefix R0-,$(FEED_SWEEP_R0_OFFSETS)) $(addprefix MX-,$(FEED_SWEEP_MX_OFFSETS))

# STRAP ENDS
# Where the last M8 strap of a net passes the end of an M7 strap, that strap loses a feed and then
# hangs a whole pitch from the next one, and the drop steps up. The sweep adds, for each end of the
# layout's M7 straps, each rail and orientation, the offset that puts the rail's M8 strap 0.01 um
# beyond the end, which is the worse side of the step. An offset exactly on the end is not run,
# because rounding would decide whether that feed counts. The feed-sweep target reads the offsets
# from the DEF and passes them in as FEED_SWEEP_END_RUNS, which also names such a run for a single
# target, for example make feed-sweep-R0-5.56 FEED_SWEEP_END_RUNS=R0-5.56.
FEED_SWEEP_END_MARGIN_UM = 0.01
FEED_SWEEP_END_RUNS ?=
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
$(foreach run,$(sort $(FEED_SWEEP_RUNS) $(FEED_SWEEP_END_RUNS)),$(eval $(call feed_sweep_run,feed-sweep-$(run),$(FEED_SWEEP_PATH)/$(run),$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(abspath $(FEED_SWEEP_DEF)))))

# RELEASE 1.3.1'S CROSSINGS
# A parent of release 1.3.1 that swaps in this cell and keeps its V7 vias feeds only the straps of
# release 1.3.1, at that release's signed-off crossings (R0 at 2.5 um), and the companion straps
# through M6. The run OLD-2.5 feeds the layout at the points of release 1.3.1's sources file and is
# judged with the others.
FEED_SWEEP_OLD_SOURCES = signoff/fde_engine_1_3_1.sources.toml
FEED_SWEEP_OLD_RUN = OLD-2.5
.PHONY: feed-sweep-$(FEED_SWEEP_OLD_RUN)
feed-sweep-$(FEED_SWEEP_OLD_RUN):
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	test -f $(abspath $(FEED_SWEEP_DEF)) || { echo "$(FEED_SWEEP_DEF) is missing"; exit 1; }
	rm -rf $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)
	mkdir -p $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)
	cp $(FEED_SWEEP_OLD_SOURCES) $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/sources.toml
	sed -e 's|"$(SIGNOFF_SOURCES)"|"$(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/sources.toml"|' \
	  -e 's|^def = ".*"$$|def = "$(abspath $(FEED_SWEEP_DEF))"|' $(SIGNOFF_CONFIG) > $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/$(GRADE).toml
	grep -q '"$(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/sources.toml"' $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/$(GRADE).toml
	! grep -q '$(SIGNOFF_SOURCES)' $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/$(GRADE).toml
	$(if $(FEED_SWEEP_TIME),$(FEED_SWEEP_TIME) -v -o $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/time.txt) \
	  signoff run $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/$(GRADE).toml --only ir -j $(FEED_SWEEP_CORES) \
	  --out $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/signoff > $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/signoff.log 2>&1; \
	status=$$?; tail -4 $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/signoff.log; \
	$(if $(FEED_SWEEP_PRUNE),(cd $(FEED_SWEEP_PATH)/$(FEED_SWEEP_OLD_RUN)/signoff && rm -rf $(FEED_SWEEP_PRUNE));) exit $$status

# A DEF whose strap ends cannot be read fails the sweep, and the other runs still go.
feed-sweep:
	@mkdir -p $(FEED_SWEEP_PATH); failed=0; \
	ends=$$($(PYTHON) scripts/strap_end_offsets.py --def $(abspath $(FEED_SWEEP_DEF)) \
	  --margin-um $(FEED_SWEEP_END_MARGIN_UM) --report $(FEED_SWEEP_PATH)/strap_ends.txt) \
	  && cat $(FEED_SWEEP_PATH)/strap_ends.txt \
	  || { echo "feed-sweep: no strap-end offsets from $(FEED_SWEEP_DEF)"; ends=; failed=1; }; \
	runs=$$(echo $(FEED_SWEEP_RUNS) $$ends $(FEED_SWEEP_OLD_RUN) | tr ' ' '\n' | sort -u); \
	echo "feed-sweep: $$(echo $$runs | wc -w) runs, strap ends at $${ends:-none}"; \
	$(MAKE) --no-print-directory -k -j $(FEED_SWEEP_JOBS) FEED_SWEEP_END_RUNS="$$ends" \
	  $$(for run in $$runs; do echo feed-sweep-$$run; done) || failed=1; \
	$(PYTHON) scripts/feed_table.py --vdd-limit-mv $(FEED_SWEEP_LIMIT_VDD_MV) --vss-limit-mv $(FEED_SWEEP_LIMIT_VSS_MV) \
	  $$(for run in $$runs; do echo $(FEED_SWEEP_PATH)/$$run; done) > $(FEED_SWEEP_PATH)/table.txt || failed=1; \
	cat $(FEED_SWEEP_PATH)/table.txt; exit $$failed

# The self-test thins the M7 supply straps and pins to the layer's minimum width over the north
# third of a copy of the DEF and runs the sweep there at two offsets. Removing them instead would
# leave parts of the lower grid unconnected, and the IR check would then fail for that and not for
# the drop. In R0 at 5.56 um the last VDD M8 strap lies 9.99 um below the north edge, and in MX at
# 4.99 um the last VSS M8 strap, so that rail feeds the north third through the thinned straps
# from a whole pitch away. The other rail's last strap lies 4.99 um below the edge, and its drop
# may come out close to its limit. The sign-off's own limit may fail on the copy, so only the table
# judges, and it passes only if every one of those runs was read and is over a limit, and each
# rail is over its limit in at least one of them.
FEED_SWEEP_WEAK_NORTH_UM = 40
FEED_SWEEP_WEAK_WIDTH_NM = 32
FEED_SWEEP_WEAK_RUNS ?= R0-5.56 MX-4.99
FEED_SWEEP_WEAK_DIR = $(FEED_SWEEP_PATH)/self-test
$(foreach run,$(FEED_SWEEP_WEAK_RUNS),$(eval $(call feed_sweep_run,feed-sweep-weak-$(run),$(FEED_SWEEP_WEAK_DIR)/$(run),$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(FEED_SWEEP_WEAK_DIR)/fde_engine.def)))

feed-sweep-self-test:
	mkdir -p $(FEED_SWEEP_WEAK_DIR)
	$(PYTHON) scripts/weak_grid.py --def $(FEED_SWEEP_DEF) --north-um $(FEED_SWEEP_WEAK_NORTH_UM) \
	  --width-nm $(FEED_SWEEP_WEAK_WIDTH_NM) --out $(FEED_SWEEP_WEAK_DIR)/fde_engine.def
	-$(MAKE) --no-print-directory -k -j $(FEED_SWEEP_JOBS) $(addprefix feed-sweep-weak-,$(FEED_SWEEP_WEAK_RUNS))
	$(PYTHON) scripts/feed_table.py --vdd-limit-mv $(FEED_SWEEP_LIMIT_VDD_MV) --vss-limit-mv $(FEED_SWEEP_LIMIT_VSS_MV) \
	  --expect-over $(addprefix $(FEED_SWEEP_WEAK_DIR)/,$(FEED_SWEEP_WEAK_RUNS))

# The early run times each mode at each corner in a session of one thread; six cores run them
# all at once.
EARLY_CORES ?= 6
early: $(B)/place/fde_engine.def
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/fde_engine.def -j $(EARLY_CORES)

