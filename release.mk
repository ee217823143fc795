# RELEASES, SIGN-OFF AND CONTINUOUS INTEGRATION
# Included by the Makefile, whose variables it uses.

# RELEASE 1.3.1
# The 1.0 GHz grade is release 1.3.1 and is built wholly from its commit in a folder of its own,
# at the thread count of its release run, so that nothing of this branch reaches its netlists.
# Its signed-off DEF and netlist must equal those of run r41-release by digest. The extracted
# tree is no repository, and its make base takes release 1.3 from this one with git archive, so
# its makes get GIT_DIR. Its stage digests skip whatever is built already, and the tree is
# extracted again only when it differs from the commit.
# The targets of that tree that read the layout run there on this build with release-1.3.1-TARGET,
# for example make release-1.3.1-breakdown or make release-1.3.1-capture-paths after make signoff.
RELEASE_COMMIT = 9b0f7b4
RELEASE_CORES = 4
RELEASE_DIR = $(BUILD)/release-1.3.1
RELEASE_SRC = $(RELEASE_DIR)/src
RELEASE_BUILD = $(RELEASE_DIR)/build
RELEASE_B = $(RELEASE_BUILD)/fde_engine
RELEASE_SIGNOFF_DIR = $(BUILD)/signoff/fde_engine
RELEASE_MAKE = GIT_DIR=$$(git -C $(FDE_ROOT) rev-parse --absolute-git-dir) $(MAKE) --no-print-directory \
  -C $(RELEASE_SRC) BUILD=$(RELEASE_BUILD) NUM_CORES=$(RELEASE_CORES) \
  SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR) CAPTURE_SPEF_DIR=$(RELEASE_SIGNOFF_DIR)/parasitics
# Written by sha256sum from build/fde_engine/metal/ of run r41-release.
RELEASE_DIGESTS = flow/release-1.3.1.sha256
RELEASE_OWN_SCRIPTS = own-checks capture-self-test equiv-final formal check-views spares mask-report

.PHONY: release-1.3.1 release-1.3.1-src
release-1.3.1-src:
	@git -C $(FDE_ROOT) cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release-1.3.1: commit $(RELEASE_COMMIT) is not in this repository"; exit 1; }
	@if ! git -C $(FDE_ROOT) archive $(RELEASE_COMMIT) | tar -d -C $(RELEASE_SRC) > /dev/null 2>&1; then \
	  echo "release-1.3.1: extracting commit $(RELEASE_COMMIT) into $(RELEASE_SRC)"; \
	  rm -rf $(RELEASE_SRC) && mkdir -p $(RELEASE_SRC) $(RELEASE_BUILD) && \
	  git -C $(FDE_ROOT) archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_SRC) && \
	  ln -s ../build $(RELEASE_SRC)/build || exit 1; \
	fi

release-1.3.1: release-1.3.1-src
	$(RELEASE_MAKE) synth metal views > $(RELEASE_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_DIR)/make.log; exit 1; }
	cd $(RELEASE_SRC) && $(PYTHON) scripts/power_sources.py --def $(RELEASE_B)/metal/fde_engine.def \
	  --out $(RELEASE_B)/sources.toml
	cmp $(RELEASE_B)/sources.toml signoff/fde_engine.sources.toml
	cd $(RELEASE_B)/metal && sha256sum --check $(FDE_ROOT)/$(RELEASE_DIGESTS)

release-1.3.1-%: release-1.3.1-src
	$(RELEASE_MAKE) $*

# RELEASE 1.4
# The 1.1 GHz grade is release 1.4 and is built from its commit in the same way, at 4 threads
# as in its release run, through synthesis, the ECO stage and the views. Its DEF and netlist
# must equal those of run r44-release by digest. Its makefile calls git only for release 1.3.1,
# which is never asked of that tree here, so its makes get no GIT_DIR.
# The targets of that tree run there on this build with release-1.4-TARGET, for example
# make release-1.4-capture-paths after make signoff.
RELEASE_1_4_COMMIT = c906693
RELEASE_1_4_CORES = 4
RELEASE_1_4_DIR = $(BUILD)/release-1.4
RELEASE_1_4_SRC = $(RELEASE_1_4_DIR)/src
RELEASE_1_4_BUILD = $(RELEASE_1_4_DIR)/build
RELEASE_1_4_B = $(RELEASE_1_4_BUILD)/fde_engine_1100
RELEASE_1_4_SIGNOFF_DIR = $(BUILD)/signoff/fde_engine_1100
RELEASE_1_4_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_1_4_SRC) BUILD=$(RELEASE_1_4_BUILD) \
  NUM_CORES=$(RELEASE_1_4_CORES) SIGNOFF_DIR=$(RELEASE_1_4_SIGNOFF_DIR) \
  CAPTURE_SPEF_DIR=$(RELEASE_1_4_SIGNOFF_DIR)/parasitics
# Written by sha256sum from build/fde_engine_1100/eco/ of run r44-release.
RELEASE_1_4_DIGESTS = flow/release-1.4.sha256
RELEASE_1_4_OWN_SCRIPTS = own-checks capture-self-test equiv-final formal check-views spares

.PHONY: release-1.4 release-1.4-src
release-1.4-src:
	@git -C $(FDE_ROOT) cat-file -e $(RELEASE_1_4_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release-1.4: commit $(RELEASE_1_4_COMMIT) is not in this repository"; exit 1; }
	@if ! git -C $(FDE_ROOT) archive $(RELEASE_1_4_COMMIT) | tar -d -C $(RELEASE_1_4_SRC) > /dev/null 2>&1; then \
	  echo "release-1.4: extracting commit $(RELEASE_1_4_COMMIT) into $(RELEASE_1_4_SRC)"; \
	  rm -rf $(RELEASE_1_4_SRC) && mkdir -p $(RELEASE_1_4_SRC) $(RELEASE_1_4_BUILD) && \
	  git -C $(FDE_ROOT) archive $(RELEASE_1_4_COMMIT) | tar -x -C $(RELEASE_1_4_SRC) && \
	  ln -s ../build $(RELEASE_1_4_SRC)/build || exit 1; \
	fi

release-1.4: release-1.4-src
	$(RELEASE_1_4_MAKE) synth eco views > $(RELEASE_1_4_DIR)/make.log 2>&1 || { tail -20 $(RELEASE_1_4_DIR)/make.log; exit 1; }
	cd $(RELEASE_1_4_SRC) && $(PYTHON) scripts/power_sources.py --def $(RELEASE_1_4_B)/eco/fde_engine.def \
	  --out $(RELEASE_1_4_B)/sources.toml
	cmp $(RELEASE_1_4_B)/sources.toml signoff/fde_engine_1100.sources.toml
	cd $(RELEASE_1_4_B)/eco && sha256sum --check $(FDE_ROOT)/$(RELEASE_1_4_DIGESTS)

release-1.4-%: release-1.4-src
	$(RELEASE_1_4_MAKE) $*

# The abutment self-test of release 1.4 moves the middle copy 2.5 um, which makes no new marker
# on its own layout, so that layout is checked by this branch's abutment target, which moves it
# 4.0 um.
RELEASE_1_4_ABUTMENT = $(MAKE) --no-print-directory abutment ABUT_GDS=$(RELEASE_1_4_B)/eco/fde_engine.gds \
  ABUT_DIR=$(RELEASE_1_4_B)/abutment

# SIGN-OFF
# The three configurations as one command. The three builds run side by side, the releases at the
# 4 threads of their release runs and the derivative at NUM_CORES. The sign-off command then runs
# once for each configuration, with its record, one after the other, because one run takes up to
# 33 GB. Beside each run stand the own scripts of another configuration, as its commit has them:
# the own checks and the capture self-test, the equivalence of the signed-off netlist, the FIFO
# proofs, the view checks and the spare-cell check, and for release 1.3.1 the mask report. The
# feed points are written from each signed-off layout and must equal the committed ones.
# The capture paths read the parasitics of their configuration's sign-off, and the IR runs of the
# feed offsets do not fit in memory beside a sign-off, so both follow the last sign-off, together
# with the abutment checks.
# Every step runs even where another failed, except the steps of a configuration whose build
# failed, and the target fails if any step did not pass, unless its failure is a listed open item.
# Each step's log and exit code are in build/make-signoff/.
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS = $(BUILD)/make-signoff
OWN_SCRIPTS = own-checks capture-self-test equiv-final formal check-views spares
SIGNOFF_RUN = signoff run signoff/$(1).toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)

# CONFIGURATIONS
SIGNOFF_CONFIGS = fde_engine fde_engine_1100 $(GRADE)
SIGNOFF_NAME_fde_engine = 1.0 GHz, release 1.3.1
SIGNOFF_NAME_fde_engine_1100 = 1.1 GHz, release 1.4
SIGNOFF_NAME_$(GRADE) = 1.1 GHz, compact derivative
SIGNOFF_STEPS_fde_engine = build signoff scripts capture-paths abutment
SIGNOFF_STEPS_fde_engine_1100 = build signoff scripts capture-paths abutment
SIGNOFF_STEPS_$(GRADE) = build signoff scripts capture-paths abutment feed-sweep-self-test feed-sweep

# LISTED OPEN ITEMS
# Steps whose failure is known and listed, each as "step-configuration: reason", separated by
# semicolons. Such a failure is printed with its reason and does not fail the target. None is
# listed now: the one known weak step, release 1.4's feed offsets (VDD 2.14% at 3.4 um), is not
# among the steps run.
SIGNOFF_OPEN =

# LAST PHASE
# One IR run of release 1.4 at one thread (make release-1.4-feeds-vdd-3.4) took 15.6 minutes and
# up to 4.2 GB over its processes. Runs that start together reach their peaks together, so nine
# run at a time (38 GB): the derivative's sweep, eight at a time, and its self-test beside it, one
# at a time. The cores left take the capture paths and the abutment checks. The six feed offsets of
# the two releases are their own commits' make feeds, which their release runs did not run and
# this one does not either: 12 more IR runs would add a fifth of an hour to the last phase.
SIGNOFF_SWEEP_JOBS = 8

# $(1) step, $(2) command; the step's exit code goes to its .rc file.
SIGNOFF_STEP = { echo "make signoff: $(1) started"; ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).rc; echo "make signoff: $(1) ended"; }
SIGNOFF_BUILT = [ "$$(cat $(SIGNOFF_LOGS)/build-$(1).rc 2>/dev/null)" = 0 ]
# $(1) configuration, $(2) step, $(3) command, run only where the configuration was built
SIGNOFF_AFTER_BUILD = if $(call SIGNOFF_BUILT,$(1)); then $(call SIGNOFF_STEP,$(2)-$(1),$(3)); fi
SIGNOFF_SHOW = for step in $(1); do [ -f $(SIGNOFF_LOGS)/$$step.log ] || continue; \
  echo "==== $$step ($(SIGNOFF_LOGS)/$$step.log)"; cat $(SIGNOFF_LOGS)/$$step.log; done
SIGNOFF_MAKE = $(MAKE) --no-print-directory

.PHONY: signoff-inputs signoff-summary
signoff-inputs: $(B)/synth/fde_engine.v $(LAYOUT_DIR)/fde_engine.gds $(B)/views/done
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(LAYOUT_DIR)/fde_engine.def --out $(B)/sources.toml
	cmp $(B)/sources.toml $(SIGNOFF_SOURCES)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call SIGNOFF_STEP,build-fde_engine,$(SIGNOFF_MAKE) release-1.3.1) & \
	$(call SIGNOFF_STEP,build-fde_engine_1100,$(SIGNOFF_MAKE) release-1.4) & \
	$(call SIGNOFF_STEP,build-$(GRADE),$(SIGNOFF_MAKE) signoff-inputs); \
	wait; $(call SIGNOFF_SHOW,build-fde_engine build-fde_engine_1100 build-$(GRADE))
	@$(call SIGNOFF_AFTER_BUILD,fde_engine,signoff,$(call SIGNOFF_RUN,fde_engine)) & \
	$(call SIGNOFF_AFTER_BUILD,fde_engine_1100,scripts,$(RELEASE_1_4_MAKE) -k -j $(words $(RELEASE_1_4_OWN_SCRIPTS)) $(RELEASE_1_4_OWN_SCRIPTS)); \
	wait; $(call SIGNOFF_SHOW,signoff-fde_engine scripts-fde_engine_1100)
	@$(call SIGNOFF_AFTER_BUILD,fde_engine_1100,signoff,$(call SIGNOFF_RUN,fde_engine_1100)) & \
	$(call SIGNOFF_AFTER_BUILD,$(GRADE),scripts,$(SIGNOFF_MAKE) -k -j $(words $(OWN_SCRIPTS)) $(OWN_SCRIPTS)); \
	wait; $(call SIGNOFF_SHOW,signoff-fde_engine_1100 scripts-$(GRADE))
	@$(call SIGNOFF_AFTER_BUILD,$(GRADE),signoff,$(call SIGNOFF_RUN,$(GRADE))) & \
	$(call SIGNOFF_AFTER_BUILD,fde_engine,scripts,$(RELEASE_MAKE) -k -j $(words $(RELEASE_OWN_SCRIPTS)) $(RELEASE_OWN_SCRIPTS)); \
	wait; $(call SIGNOFF_SHOW,signoff-$(GRADE) scripts-fde_engine)
	@{ $(call SIGNOFF_AFTER_BUILD,$(GRADE),feed-sweep-self-test,$(SIGNOFF_MAKE) feed-sweep-self-test FEED_SWEEP_JOBS=1) & \
	  $(call SIGNOFF_AFTER_BUILD,$(GRADE),feed-sweep,$(SIGNOFF_MAKE) feed-sweep FEED_SWEEP_JOBS=$(SIGNOFF_SWEEP_JOBS)); wait; } & \
	{ $(call SIGNOFF_AFTER_BUILD,fde_engine,capture-paths,$(RELEASE_MAKE) capture-paths); \
	  $(call SIGNOFF_AFTER_BUILD,fde_engine_1100,capture-paths,$(RELEASE_1_4_MAKE) capture-paths); \
	  $(call SIGNOFF_AFTER_BUILD,$(GRADE),capture-paths,$(SIGNOFF_MAKE) capture-paths); \
	  $(call SIGNOFF_AFTER_BUILD,fde_engine_1100,abutment,$(RELEASE_1_4_ABUTMENT)); } & \
	$(call SIGNOFF_AFTER_BUILD,fde_engine,abutment,$(RELEASE_MAKE) abutment); \
	$(call SIGNOFF_AFTER_BUILD,$(GRADE),abutment,$(SIGNOFF_MAKE) abutment); \
	wait; $(call SIGNOFF_SHOW,$(foreach config,$(SIGNOFF_CONFIGS),capture-paths-$(config) abutment-$(config)) \
	  feed-sweep-self-test-$(GRADE) feed-sweep-$(GRADE))
	@$(SIGNOFF_MAKE) signoff-summary

# One line for each configuration with the verdict of each step, from the .rc files.
signoff-summary:
	@failed=0; \
	$(foreach config,$(SIGNOFF_CONFIGS),line=; \
	for step in $(SIGNOFF_STEPS_$(config)); do \
	  rc=$$(cat $(SIGNOFF_LOGS)/$$step-$(config).rc 2>/dev/null); \
	  open=$$(echo '$(SIGNOFF_OPEN)' | tr ';' '\n' | sed -n "s/^ *$$step-$(config): //p"); \
	  case "$$rc" in \
	    (0) verdict=passed; [ -z "$$open" ] || verdict="passed, though listed open ($$open)";; \
	    ("") verdict="not run"; failed=1;; \
	    (*) if [ -n "$$open" ]; then verdict="failed (listed open: $$open)"; \
	       else verdict="failed (exit $$rc)"; failed=1; fi;; \
	  esac; \
	  line="$$line$${line:+, }$$step $$verdict"; \
	done; \
	echo "make signoff: $(config) ($(SIGNOFF_NAME_$(config))): $$line";) \
	exit $$failed


# CONTINUOUS INTEGRATION
# The suites run side by side, one make job each. Synthesis runs as a suite of its own, since
# the flow and both equivalence proofs start from its netlist, and the proof of the placed
# netlist waits for the flow. Each suite writes build/ci/<suite>.log and adds its verdict and
# time to results.txt. A failed suite prints the end of its log, and the summary names every
# suite that failed or never ran.
CI_DIR = $(BUILD)/ci
CI_SUITES = model unit control bench bench-1.3.1 credits formal signoff signoff-1.3.1 signoff-1.4 synthesis flow \
  equivalence-synth equivalence-place
CI_CORES ?= $(NUM_CORES)
CI_SIGNOFF_CORES ?= 6
CI_RELEASE_SIGNOFF_CORES ?= 3
CI_RELEASE_1_4_SIGNOFF_CORES ?= 1
CI_FORMAL_JOBS ?= 3
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci
CI_RELEASE_SIGNOFF = signoff run signoff/fde_engine.toml --only lock,design,bench -j $(CI_RELEASE_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci-1.3.1
# Release 1.4 has the RTL of rtl/ and, apart from the path of its tree, the derivative's design
# file, so the derivative's suites run its bench, coverage and mutants at its core_clk period, and
# its own suite runs only the lock and design checks on the release tree. Both equalities are
# checked first.
CI_RELEASE_1_4_SIGNOFF = signoff run signoff/fde_engine_1100.toml --only lock,design -j $(CI_RELEASE_1_4_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci-1.4
CI_RELEASE_1_4_SAME = sed 's|"build/release-1.4/src/|"|' designs/fde_engine_1100.json | diff - $(DESIGN) \
  && diff -r rtl $(RELEASE_1_4_SRC)/rtl && echo "release 1.4: RTL and design file equal those of $(GRADE)"
CI_LOG_LINES = 60

# $(1) suite, $(2) command. A make inside a suite gets -j1, so that it takes no share of the
# jobs of the suites.
define ci_suite
	@echo "CI $(1) started: $(2)"; start=$$(date +%s); \
	if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	if [ $$verdict = FAIL ]; then \
	  echo "CI $(1) failed; the last $(CI_LOG_LINES) lines of $(CI_DIR)/$(1).log:"; \
	  tail -n $(CI_LOG_LINES) $(CI_DIR)/$(1).log | sed 's/^/  $(1) | /'; \
	fi; \
	echo "$$verdict $(1) $$(( $$(date +%s) - start )) s" | tee -a $(CI_DIR)/results.txt; \
	[ $$verdict = PASS ]
endef

# The whole top-level bench of a grade: the runs listed in its design file, which the sign-off
# runs as well, and the random-start run, which only this target runs, all at the grade's core_clk
# period. bench-1.3.1 runs it on the RTL of release 1.3.1 at 1.0 ns. Its design file names the
# extracted tree under build/ of the project, so it needs BUILD at its default. Release 1.4 has
# the derivative's RTL and bench at 0.909 ns, which bench runs.
BENCH_JOBS ?= $(NUM_CORES)
RELEASE_DESIGN = designs/fde_engine.json
RELEASE_AT_HOME = test build/release-1.3.1/src -ef $(RELEASE_SRC) \
  || { echo "$(RELEASE_DESIGN) reads build/release-1.3.1/src, and BUILD is elsewhere"; exit 1; }
RELEASE_1_4_AT_HOME = test build/release-1.4/src -ef $(RELEASE_1_4_SRC) \
  || { echo "designs/fde_engine_1100.json reads build/release-1.4/src, and BUILD is elsewhere"; exit 1; }
.PHONY: bench bench-1.3.1
bench:
	FDE_DESIGN=$(DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

bench-1.3.1: release-1.3.1-src
	@$(RELEASE_AT_HOME)
	FDE_DESIGN=$(RELEASE_DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench-1.3.1 FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

# CREDIT MARGIN
# The full-rate part of the top-level bench at pools and return delays on both sides of each
# grade's margin (tests/credits/README.rst), the two grades side by side.
CREDITS_DIR = $(BUILD)/credits
.PHONY: credits
credits: release-1.3.1-src
	@$(RELEASE_AT_HOME)
	@mkdir -p $(CREDITS_DIR)
	bash tests/credits/run.sh $(DESIGN) $(CREDITS_DIR)/$(GRADE) > $(CREDITS_DIR)/$(GRADE).log 2>&1 & grade=$$!; \
	bash tests/credits/run.sh $(RELEASE_DESIGN) $(CREDITS_DIR)/fde_engine > $(CREDITS_DIR)/fde_engine.log 2>&1; \
	release=$$?; wait $$grade; grade=$$?; \
	cat $(CREDITS_DIR)/$(GRADE).log $(CREDITS_DIR)/fde_engine.log; \
	[ $$grade -eq 0 ] && [ $$release -eq 0 ]

# A partial sign-off passes on exit code 0, the verdict SIGNOFF PARTIAL and no line that starts
# with FAIL. $(1) command, $(2) log.
CI_PARTIAL = mkdir -p $(CI_DIR); $(1) > $(2) 2>&1; code=$$?; cat $(2); \
  [ $$code -eq 0 ] && tail -n 1 $(2) | grep -q '^SIGNOFF PARTIAL ' && ! grep -q '^FAIL' $(2)
.PHONY: ci-signoff ci-signoff-1.3.1 ci-signoff-1.4
ci-signoff:
	$(call CI_PARTIAL,$(CI_SIGNOFF),$(CI_DIR)/signoff-run.log)

ci-signoff-1.3.1: release-1.3.1-src
	@$(RELEASE_AT_HOME)
	$(call CI_PARTIAL,$(CI_RELEASE_SIGNOFF),$(CI_DIR)/signoff-1.3.1-run.log)

ci-signoff-1.4: release-1.4-src
	@$(RELEASE_1_4_AT_HOME)
	$(CI_RELEASE_1_4_SAME)
	$(call CI_PARTIAL,$(CI_RELEASE_1_4_SIGNOFF),$(CI_DIR)/signoff-1.4-run.log)

# SUITES
CI_MAKE = $(MAKE) -j1 --no-print-directory
.PHONY: $(addprefix ci-suite-,$(CI_SUITES))
ci-suite-model:
	$(call ci_suite,model,$(PYTHON) -m pytest -q model tests/spares)
ci-suite-unit:
	$(call ci_suite,unit,$(CI_MAKE) -C tests/unit all negative WORK=$(BUILD)/unit)
ci-suite-control:
	$(call ci_suite,control,CTL_BUILD_DIR=$(BUILD)/ctl bash tests/ctl/run.sh)
ci-suite-bench:
	$(call ci_suite,bench,$(CI_MAKE) bench)
ci-suite-bench-1.3.1: release-1.3.1-src
	$(call ci_suite,bench-1.3.1,$(CI_MAKE) bench-1.3.1)
ci-suite-credits: release-1.3.1-src
	$(call ci_suite,credits,$(CI_MAKE) credits)
ci-suite-formal:
	$(call ci_suite,formal,FORMAL_BUILD_DIR=$(BUILD)/formal FORMAL_JOBS=$(CI_FORMAL_JOBS) bash tests/formal/run.sh)
ci-suite-signoff:
	$(call ci_suite,signoff,$(CI_MAKE) ci-signoff)
ci-suite-signoff-1.3.1: release-1.3.1-src
	$(call ci_suite,signoff-1.3.1,$(CI_MAKE) ci-signoff-1.3.1)
ci-suite-signoff-1.4: release-1.4-src
	$(call ci_suite,signoff-1.4,$(CI_MAKE) ci-signoff-1.4)
ci-suite-synthesis:
	$(call ci_suite,synthesis,$(CI_MAKE) synth)
ci-suite-flow: ci-suite-synthesis
	$(call ci_suite,flow,$(CI_MAKE) ci-flow)
ci-suite-equivalence-synth: ci-suite-synthesis
	$(call ci_suite,equivalence-synth,$(CI_MAKE) equiv-synth EQUIV_THREADS=$(CI_EQUIV_THREADS))
ci-suite-equivalence-place: ci-suite-flow ci-suite-equivalence-synth
	$(call ci_suite,equivalence-place,$(CI_MAKE) equiv-place EQUIV_THREADS=$(CI_EQUIV_THREADS))

# THREADS
# The flow keeps NUM_CORES, so that its layout does not hang on the machine, and its early
# sign-off EARLY_CORES. The mutants of the partial sign-off are the longest suite, so it gets
# six cores. The proof of the synthesis netlist has taken from about a minute to over 20 minutes
# as the RTL changed, so it takes the cores left beside the layout and the partial sign-off, but
# never fewer than NUM_CORES.
CI_EQUIV_THREADS ?= $(shell n=$$(( $(CI_CORES) - $(NUM_CORES) - $(CI_SIGNOFF_CORES) )); \
  [ $$n -gt $(NUM_CORES) ] && echo $$n || echo $(NUM_CORES))

# RUN
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && : > $(CI_DIR)/results.txt
	@echo "CI on $(CI_CORES) cores: flow $(NUM_CORES), early sign-off $(EARLY_CORES), partial sign-off $(CI_SIGNOFF_CORES), release 1.3.1 partial sign-off $(CI_RELEASE_SIGNOFF_CORES), release 1.4 partial sign-off $(CI_RELEASE_1_4_SIGNOFF_CORES), equivalence $(CI_EQUIV_THREADS)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(words $(CI_SUITES)) $(addprefix ci-suite-,$(CI_SUITES)) || true; \
	failed=; \
	for suite in $(CI_SUITES); do \
	  grep -q "^PASS $$suite " $(CI_DIR)/results.txt && continue; \
	  grep -q "^FAIL $$suite " $(CI_DIR)/results.txt || echo "FAIL $$suite not run" | tee -a $(CI_DIR)/results.txt; \
	  failed="$$failed $$suite"; \
	done; \
	echo "wall $$(( $$(date +%s) - start )) s" >> $(CI_DIR)/results.txt; \
	echo "$$(grep -c '^PASS' $(CI_DIR)/results.txt) passed, $$(grep -c '^FAIL' $(CI_DIR)/results.txt) failed$${failed:+:$$failed}"; \
	[ -z "$$failed" ]

