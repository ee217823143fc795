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

# SIGN-OFF
# Both grades as one command. The two builds run side by side. The sign-off command then runs
# once for each grade, with its record, one after the other, because one run takes most of the
# memory. Beside each run stand the own scripts of the other grade: the own checks and the
# capture self-test, the equivalence of the signed-off netlist, the FIFO proofs, the view checks
# and the spare-cell check, and for release 1.3.1 the mask report, as its commit has them.
# The feed points are written from each signed-off layout and must equal the committed ones.
# Every step runs even where another failed, except the steps of a grade whose build failed, and
# the target fails if any step did not pass. Each step's log is in build/make-signoff/.
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS = $(BUILD)/make-signoff
OWN_SCRIPTS = own-checks capture-self-test equiv-final formal check-views spares
SIGNOFF_RUN = signoff run signoff/$(1).toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)
# $(1) step, $(2) command; the step's exit code goes to its .rc file.
SIGNOFF_STEP = { echo "make signoff: $(1) started"; ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).rc; echo "make signoff: $(1) ended"; }
SIGNOFF_BUILT = [ "$$(cat $(SIGNOFF_LOGS)/build-$(1).rc 2>/dev/null)" = 0 ]
SIGNOFF_SHOW = for step in $(1); do [ -f $(SIGNOFF_LOGS)/$$step.log ] || continue; \
  echo "==== $$step ($(SIGNOFF_LOGS)/$$step.log)"; cat $(SIGNOFF_LOGS)/$$step.log; done

.PHONY: signoff-inputs
signoff-inputs: $(B)/synth/fde_engine.v $(LAYOUT_DIR)/fde_engine.gds $(B)/views/done
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(LAYOUT_DIR)/fde_engine.def --out $(B)/sources.toml
	cmp $(B)/sources.toml $(SIGNOFF_SOURCES)

signoff:
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call SIGNOFF_STEP,build-fde_engine,$(MAKE) --no-print-directory release-1.3.1) & \
	$(call SIGNOFF_STEP,build-$(GRADE),$(MAKE) --no-print-directory signoff-inputs); \
	wait; $(call SIGNOFF_SHOW,build-fde_engine build-$(GRADE))
	@if $(call SIGNOFF_BUILT,fde_engine); then \
	  $(call SIGNOFF_STEP,signoff-fde_engine,$(call SIGNOFF_RUN,fde_engine)); fi & \
	if $(call SIGNOFF_BUILT,$(GRADE)); then \
	  $(call SIGNOFF_STEP,scripts-$(GRADE),$(MAKE) --no-print-directory -k -j $(words $(OWN_SCRIPTS)) $(OWN_SCRIPTS)); fi; \
	wait; $(call SIGNOFF_SHOW,signoff-fde_engine scripts-$(GRADE))
	@if $(call SIGNOFF_BUILT,$(GRADE)); then \
	  $(call SIGNOFF_STEP,signoff-$(GRADE),$(call SIGNOFF_RUN,$(GRADE))); fi & \
	if $(call SIGNOFF_BUILT,fde_engine); then \
	  $(call SIGNOFF_STEP,scripts-fde_engine,$(RELEASE_MAKE) -k -j $(words $(RELEASE_OWN_SCRIPTS)) $(RELEASE_OWN_SCRIPTS)); fi; \
	wait; $(call SIGNOFF_SHOW,signoff-$(GRADE) scripts-fde_engine)
	@failed=0; \
	for grade in "fde_engine (1.0 GHz, release 1.3.1)" "$(GRADE) (1.1 GHz)"; do \
	  line=; \
	  for step in build signoff scripts; do \
	    rc=$$(cat $(SIGNOFF_LOGS)/$$step-$${grade%% *}.rc 2>/dev/null); \
	    case "$$rc" in 0) verdict=passed;; "") verdict="not run"; failed=1;; *) verdict="failed (exit $$rc)"; failed=1;; esac; \
	    line="$$line$${line:+, }$$step $$verdict"; \
	  done; \
	  echo "make signoff: $$grade: $$line"; \
	done; \
	exit $$failed


# CONTINUOUS INTEGRATION
# The suites run side by side, one make job each. Synthesis runs as a suite of its own, since
# the flow and both equivalence proofs start from its netlist, and the proof of the placed
# netlist waits for the flow. Each suite writes build/ci/<suite>.log and adds its verdict and
# time to results.txt. A failed suite prints the end of its log, and the summary names every
# suite that failed or never ran.
CI_DIR = $(BUILD)/ci
CI_SUITES = model unit control bench bench-1.3.1 credits formal signoff signoff-1.3.1 synthesis flow equivalence-synth \
  equivalence-place
CI_CORES ?= $(NUM_CORES)
CI_SIGNOFF_CORES ?= 6
CI_RELEASE_SIGNOFF_CORES ?= 3
CI_FORMAL_JOBS ?= 3
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci
CI_RELEASE_SIGNOFF = signoff run signoff/fde_engine.toml --only lock,design,bench -j $(CI_RELEASE_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci-1.3.1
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
# extracted tree under build/ of the project, so it needs BUILD at its default.
BENCH_JOBS ?= $(NUM_CORES)
RELEASE_DESIGN = designs/fde_engine.json
RELEASE_AT_HOME = test build/release-1.3.1/src -ef $(RELEASE_SRC) \
  || { echo "$(RELEASE_DESIGN) reads build/release-1.3.1/src, and BUILD is elsewhere"; exit 1; }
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
.PHONY: ci-signoff ci-signoff-1.3.1
ci-signoff:
	$(call CI_PARTIAL,$(CI_SIGNOFF),$(CI_DIR)/signoff-run.log)

ci-signoff-1.3.1: release-1.3.1-src
	@$(RELEASE_AT_HOME)
	$(call CI_PARTIAL,$(CI_RELEASE_SIGNOFF),$(CI_DIR)/signoff-1.3.1-run.log)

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
	@echo "CI on $(CI_CORES) cores: flow $(NUM_CORES), early sign-off $(EARLY_CORES), partial sign-off $(CI_SIGNOFF_CORES), release 1.3.1 partial sign-off $(CI_RELEASE_SIGNOFF_CORES), equivalence $(CI_EQUIV_THREADS)"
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

