# RELEASES, SIGN-OFF AND CONTINUOUS INTEGRATION
# Included by the Makefile, whose variables it uses.

# RELEASES
# Releases 1.3.1 and 1.4 are kept for the parents that hold them, and release 1.5 is superseded by
# the derivative below. Each is built wholly from its commit in a folder of its own, at the 4
# threads of its release run, so that nothing of this branch reaches its netlist. The signed-off
# DEF and netlist of each must equal those of its release run by digest, and its feed points those
# committed for its configuration. A tree is extracted again only when it differs from its commit,
# and its stage digests skip whatever is built already.
# The targets of a release tree run there on this build with release-X-TARGET, for example
# make release-1.4-spares. Those that read a sign-off, such as the capture paths, look for it in
# build/signoff/<configuration>, which make signoff writes only for the current configurations.

# $(1) release, $(2) commit, $(3) tree, $(4) build folder
define release_extract
@git -C $(FDE_ROOT) cat-file -e $(2)^{commit} 2>/dev/null \
  || { echo "release-$(1): commit $(2) is not in this repository"; exit 1; }
@if ! git -C $(FDE_ROOT) archive $(2) | tar -d -C $(3) > /dev/null 2>&1; then \
  echo "release-$(1): extracting commit $(2) into $(3)"; \
  rm -rf $(3) && mkdir -p $(3) $(4) && \
  git -C $(FDE_ROOT) archive $(2) | tar -x -C $(3) && \
  ln -s ../build $(3)/build || exit 1; \
fi
endef

# $(1) release, $(2) make of its tree, $(3) its targets, $(4) configuration's build folder,
# $(5) layout stage, $(6) committed feed points, $(7) digests
define release_build
$(2) $(3) > $(BUILD)/release-$(1)/make.log 2>&1 || { tail -20 $(BUILD)/release-$(1)/make.log; exit 1; }
cd $(BUILD)/release-$(1)/src && $(PYTHON) scripts/power_sources.py --def $(4)/$(5)/fde_engine.def --out $(4)/sources.toml
cmp $(4)/sources.toml $(6)
cd $(4)/$(5) && sha256sum --check $(FDE_ROOT)/$(7)
endef

# RELEASE 1.3.1
# The 1.0 GHz grade of releases 1.3.1 and earlier, configuration fde_engine_1_3_1: release 1.3 with
# a metal-only change. The make base of that tree takes release 1.3 from this repository with git
# archive, so its makes get GIT_DIR.
RELEASE_COMMIT = 9b0f7b4
RELEASE_CORES = 4
RELEASE_DIR = $(BUILD)/release-1.3.1
RELEASE_SRC = $(RELEASE_DIR)/src
RELEASE_BUILD = $(RELEASE_DIR)/build
RELEASE_B = $(RELEASE_BUILD)/fde_engine
RELEASE_SIGNOFF_DIR = $(BUILD)/signoff/fde_engine_1_3_1
RELEASE_MAKE = GIT_DIR=$$(git -C $(FDE_ROOT) rev-parse --absolute-git-dir) $(MAKE) --no-print-directory \
  -C $(RELEASE_SRC) BUILD=$(RELEASE_BUILD) NUM_CORES=$(RELEASE_CORES) \
  SIGNOFF_DIR=$(RELEASE_SIGNOFF_DIR) CAPTURE_SPEF_DIR=$(RELEASE_SIGNOFF_DIR)/parasitics
# Written by sha256sum from build/fde_engine/metal/ of run r41-release.
RELEASE_DIGESTS = flow/release-1.3.1.sha256

.PHONY: release-1.3.1 release-1.3.1-src
release-1.3.1-src:
	$(call release_extract,1.3.1,$(RELEASE_COMMIT),$(RELEASE_SRC),$(RELEASE_BUILD))

release-1.3.1: release-1.3.1-src
	$(call release_build,1.3.1,$(RELEASE_MAKE),synth metal views,$(RELEASE_B),metal,signoff/fde_engine_1_3_1.sources.toml,$(RELEASE_DIGESTS))

release-1.3.1-%: release-1.3.1-src
	$(RELEASE_MAKE) $*

# RELEASES 1.4 AND 1.5
# The 1.1 GHz grade (configuration fde_engine_1100) and release 1.5 of its compact derivative
# (configuration fde_engine_1100_c65, whose hand-off views name the cell fde_engine_1100_c65), each
# through synthesis, the ECO stage and the views. Their makefiles call git only for release 1.3.1, which is
# never asked of those trees here, so their makes get no GIT_DIR.
# $(1) variable prefix, $(2) release, $(3) configuration
define release_tree
$(1)_DIR = $$(BUILD)/release-$(2)
$(1)_SRC = $$($(1)_DIR)/src
$(1)_BUILD = $$($(1)_DIR)/build
$(1)_B = $$($(1)_BUILD)/$(3)
$(1)_SIGNOFF_DIR = $$(BUILD)/signoff/$(3)
$(1)_MAKE = $$(MAKE) --no-print-directory -C $$($(1)_SRC) BUILD=$$($(1)_BUILD) \
  NUM_CORES=$$($(1)_CORES) SIGNOFF_DIR=$$($(1)_SIGNOFF_DIR) CAPTURE_SPEF_DIR=$$($(1)_SIGNOFF_DIR)/parasitics

.PHONY: release-$(2) release-$(2)-src
release-$(2)-src:
	$$(call release_extract,$(2),$$($(1)_COMMIT),$$($(1)_SRC),$$($(1)_BUILD))

release-$(2): release-$(2)-src
	$$(call release_build,$(2),$$($(1)_MAKE),synth eco views,$$($(1)_B),eco,signoff/$(3).sources.toml,$$($(1)_DIGESTS))

release-$(2)-%: release-$(2)-src
	$$($(1)_MAKE) $$*
endef

RELEASE_1_4_COMMIT = c906693
RELEASE_1_4_CORES = 4
# Written by sha256sum from build/fde_engine_1100/eco/ of run r44-release.
RELEASE_1_4_DIGESTS = flow/release-1.4.sha256
$(eval $(call release_tree,RELEASE_1_4,1.4,fde_engine_1100))

RELEASE_1_5_COMMIT = 01dcf12
RELEASE_1_5_CORES = 4
# Written by sha256sum from build/fde_engine_1100_c65/eco/ of run r47-release.
RELEASE_1_5_DIGESTS = flow/release-1.5.sha256
$(eval $(call release_tree,RELEASE_1_5,1.5,fde_engine_1100_c65))

# COMPACT DERIVATIVE
# Configuration fde_engine_1100_c65 is laid out by the flow of release 1.5 (its floorplan, grid,
# spares, scan and views) on the RTL of this tree: the derivative's tree is the commit of release
# 1.5 with its rtl/ replaced by this tree's. It is extracted again whenever either differs, and its
# stage digests then redo only the stages whose inputs changed. Its own scripts run there with
# derivative-TARGET, for example make derivative-spares.
DERIVATIVE_COMMIT = $(RELEASE_1_5_COMMIT)
DERIVATIVE_CORES = 4
DERIVATIVE_DIR = $(BUILD)/derivative
DERIVATIVE_SRC = $(DERIVATIVE_DIR)/src
DERIVATIVE_BUILD = $(DERIVATIVE_DIR)/build
DERIVATIVE_B = $(DERIVATIVE_BUILD)/fde_engine_1100_c65
DERIVATIVE_SIGNOFF_DIR = $(BUILD)/signoff/fde_engine_1100_c65
DERIVATIVE_MAKE = $(MAKE) --no-print-directory -C $(DERIVATIVE_SRC) BUILD=$(DERIVATIVE_BUILD) \
  NUM_CORES=$(DERIVATIVE_CORES) SIGNOFF_DIR=$(DERIVATIVE_SIGNOFF_DIR) CAPTURE_SPEF_DIR=$(DERIVATIVE_SIGNOFF_DIR)/parasitics
DERIVATIVE_SAME = git -C $(FDE_ROOT) archive $(DERIVATIVE_COMMIT) | tar -d -C $(DERIVATIVE_SRC) --anchored --exclude=rtl \
  > /dev/null 2>&1 && diff -r -q $(FDE_ROOT)/rtl $(DERIVATIVE_SRC)/rtl > /dev/null 2>&1

.PHONY: derivative derivative-src
derivative-src:
	@git -C $(FDE_ROOT) cat-file -e $(DERIVATIVE_COMMIT)^{commit} 2>/dev/null \
	  || { echo "derivative: commit $(DERIVATIVE_COMMIT) is not in this repository"; exit 1; }
	@if ! { $(DERIVATIVE_SAME); }; then \
	  echo "derivative: extracting commit $(DERIVATIVE_COMMIT) with the RTL of this tree into $(DERIVATIVE_SRC)"; \
	  rm -rf $(DERIVATIVE_SRC) && mkdir -p $(DERIVATIVE_SRC) $(DERIVATIVE_BUILD) && \
	  git -C $(FDE_ROOT) archive $(DERIVATIVE_COMMIT) | tar -x -C $(DERIVATIVE_SRC) && \
	  rm -rf $(DERIVATIVE_SRC)/rtl && cp -r $(FDE_ROOT)/rtl $(DERIVATIVE_SRC)/rtl && \
	  ln -s ../build $(DERIVATIVE_SRC)/build && $(DERIVATIVE_SAME) || exit 1; \
	fi

derivative: derivative-src
	@mkdir -p $(DERIVATIVE_DIR)
	$(DERIVATIVE_MAKE) synth eco views > $(DERIVATIVE_DIR)/make.log 2>&1 || { tail -20 $(DERIVATIVE_DIR)/make.log; exit 1; }
	cd $(DERIVATIVE_SRC) && $(PYTHON) scripts/power_sources.py --def $(DERIVATIVE_B)/eco/fde_engine.def \
	  --out $(DERIVATIVE_B)/sources.toml
	cmp $(DERIVATIVE_B)/sources.toml signoff/fde_engine_1100_c65.sources.toml

derivative-%: derivative-src
	$(DERIVATIVE_MAKE) $*

# SIGN-OFF
# Release 1.7, both of its configurations, and the kept releases as one command. The builds run in
# three lanes side by side, each at 4 threads: release 1.7's fde_engine; release 1.3.1; the
# derivative, then release 1.4. One flow took up to 12.7 GB (release 1.5 rebuilt at 4 threads,
# 11.4 GB in its clock-tree stage), and four flows that reach that stage together would not fit in
# 47 GB. A kept release must equal its release run by digest, so the sign-off of that run stands
# for it and neither the sign-off command nor its own scripts run on it again. Each configuration
# of release 1.7 is then signed off alone, with its record, since one sign-off takes up to 33 GB,
# and its own scripts run beside it: the own checks and the capture self-test, the equivalence of
# the signed-off netlist, the FIFO proofs, the view checks and the spare-cell check. The frozen
# checks read the metal DEF of release 1.3.1, so both sign-offs need that build as well.
# Every step runs even where another failed, except the steps of a build that failed, and the
# target fails if any step did not pass, unless its failure is a listed open item. Each step's log
# and exit code are in build/make-signoff/.
SIGNOFF_CORES ?= 8
SIGNOFF_LOGS = $(BUILD)/make-signoff
OWN_SCRIPTS = own-checks capture-self-test equiv-final formal check-views spares
# The FIFO proofs are of rtl/, which both configurations run, so they run once, with the scripts
# of fde_engine. The derivative's tree holds release 1.5's proof script, whose credit-leak mutant
# edits a line that the credit bound changed and no longer applies.
DERIVATIVE_SCRIPTS = $(filter-out formal,$(OWN_SCRIPTS))
SIGNOFF_RUN = signoff run signoff/$(1).toml --record -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/$(1)
SIGNOFF_AT_HOME = test build -ef $(BUILD) \
  || { echo "the sign-off configurations read build/ of this tree, and BUILD is elsewhere"; exit 1; }

# CONFIGURATIONS
SIGNOFF_CONFIGS = $(GRADE) fde_engine_1100_c65 fde_engine_1_3_1 fde_engine_1100
SIGNOFF_NAME_$(GRADE) = 1.0 GHz, release 1.7
SIGNOFF_NAME_fde_engine_1100_c65 = 1.1 GHz compact derivative, release 1.7
SIGNOFF_NAME_fde_engine_1_3_1 = 1.0 GHz, release 1.3.1 from $(RELEASE_COMMIT), checked by digest against r41-release
SIGNOFF_NAME_fde_engine_1100 = 1.1 GHz, release 1.4 from $(RELEASE_1_4_COMMIT), checked by digest against r44-release
SIGNOFF_STEPS_$(GRADE) = build signoff scripts capture-paths abutment feed-sweep-self-test feed-sweep
SIGNOFF_STEPS_fde_engine_1100_c65 = build signoff scripts capture-paths abutment feed-sweep-self-test feed-sweep
SIGNOFF_STEPS_fde_engine_1_3_1 = build
SIGNOFF_STEPS_fde_engine_1100 = build

# LISTED OPEN ITEMS
# Steps whose failure is known and listed, each as "step-configuration: reason", separated by
# semicolons. Such a failure is printed with its reason and does not fail the target. None is
# listed now.
SIGNOFF_OPEN =

# LAST PHASE
# One IR run at two threads (FEED_SWEEP_CORES) took 10.5 to 12.5 minutes and up to 4.3 GB over its
# processes, and runs that start together reach their peaks together, so eight runs go at a time,
# 16 threads and about 35 GB, after the sign-offs: the sweep of fde_engine four at a time, the
# derivative's two, and the self-tests of both two. Release 1.7 changes the RTL alone, on the
# grids of releases 1.6 and 1.5, whose whole sweeps (49 and 40 offsets) stand in their release
# runs, r50-release and r47-release. The sweep of each configuration here runs at the offsets where
# those sweeps read their worst drops: for fde_engine the strap ends and the crossings of release
# 1.3.1, for the derivative 2.2 and 7.5 um in both orientations (its tree sweeps both at each
# offset), where VDD read 1.168% (R0 7.5 um) and VSS 1.207% (MX 2.2 um, between the 0.5 um
# steps). Its runs take one thread each. In run r47-release memory fell to 1 GB available when
# nine IR runs and three capture-path sessions peaked together, so the sweeps start once the
# capture paths have ended. The abutment checks, three deck runs of one thread each, run beside.
SIGNOFF_SWEEP_JOBS = 4
SIGNOFF_SWEEP_ARGS = FEED_SWEEP_R0_OFFSETS= FEED_SWEEP_MX_OFFSETS=
DERIVATIVE_SWEEP_JOBS = 2
DERIVATIVE_SWEEP_ARGS = 'FEED_SWEEP_OFFSETS=2.2 7.5'

# $(1) step, $(2) command; the step's exit code goes to its .rc file.
SIGNOFF_STEP = { echo "make signoff: $(1) started"; ( $(2) ) > $(SIGNOFF_LOGS)/$(1).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(1).rc; echo "make signoff: $(1) ended"; }
SIGNOFF_BUILT = [ "$$(cat $(SIGNOFF_LOGS)/build-$(1).rc 2>/dev/null)" = 0 ]
# $(1) configuration, $(2) step, $(3) command, $(4) other configurations whose builds the step reads
SIGNOFF_AFTER_BUILD = if $(foreach config,$(1) $(4),$(call SIGNOFF_BUILT,$(config)) &&) true; \
  then $(call SIGNOFF_STEP,$(2)-$(1),$(3)); \
  else echo "make signoff: $(2)-$(1) not run, since a build that it reads failed"; fi
SIGNOFF_SHOW = for step in $(1); do [ -f $(SIGNOFF_LOGS)/$$step.log ] || continue; \
  echo "==== $$step ($(SIGNOFF_LOGS)/$$step.log)"; cat $(SIGNOFF_LOGS)/$$step.log; done
SIGNOFF_MAKE = $(MAKE) --no-print-directory
C65 = fde_engine_1100_c65

.PHONY: signoff-inputs signoff-summary
signoff-inputs: $(B)/synth/fde_engine.v $(LAYOUT_DIR)/fde_engine.gds $(B)/views/done
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	$(PYTHON) scripts/power_sources.py --def $(LAYOUT_DIR)/fde_engine.def --out $(B)/sources.toml
	cmp $(B)/sources.toml $(SIGNOFF_SOURCES)

signoff:
	@$(SIGNOFF_AT_HOME)
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(call SIGNOFF_STEP,build-$(GRADE),$(SIGNOFF_MAKE) signoff-inputs) & \
	$(call SIGNOFF_STEP,build-fde_engine_1_3_1,$(SIGNOFF_MAKE) release-1.3.1) & \
	$(call SIGNOFF_STEP,build-$(C65),$(SIGNOFF_MAKE) derivative); \
	$(call SIGNOFF_STEP,build-fde_engine_1100,$(SIGNOFF_MAKE) release-1.4); \
	wait; $(call SIGNOFF_SHOW,$(addprefix build-,$(SIGNOFF_CONFIGS)))
	@$(call SIGNOFF_AFTER_BUILD,$(GRADE),signoff,$(call SIGNOFF_RUN,$(GRADE)),fde_engine_1_3_1) & \
	$(call SIGNOFF_AFTER_BUILD,$(GRADE),scripts,$(SIGNOFF_MAKE) -k -j $(words $(OWN_SCRIPTS)) $(OWN_SCRIPTS)); \
	wait; $(call SIGNOFF_SHOW,signoff-$(GRADE) scripts-$(GRADE))
	@$(call SIGNOFF_AFTER_BUILD,$(C65),signoff,$(call SIGNOFF_RUN,$(C65)),fde_engine_1_3_1) & \
	$(call SIGNOFF_AFTER_BUILD,$(C65),scripts,$(SIGNOFF_MAKE) derivative-src && \
	  $(DERIVATIVE_MAKE) -k -j $(words $(DERIVATIVE_SCRIPTS)) $(DERIVATIVE_SCRIPTS)); \
	wait; $(call SIGNOFF_SHOW,signoff-$(C65) scripts-$(C65))
	@{ $(call SIGNOFF_AFTER_BUILD,$(GRADE),capture-paths,$(SIGNOFF_MAKE) capture-paths); \
	  $(call SIGNOFF_AFTER_BUILD,$(C65),capture-paths,$(DERIVATIVE_MAKE) capture-paths); \
	  $(call SIGNOFF_AFTER_BUILD,$(GRADE),feed-sweep,$(SIGNOFF_MAKE) feed-sweep FEED_SWEEP_JOBS=$(SIGNOFF_SWEEP_JOBS) \
	    $(SIGNOFF_SWEEP_ARGS)) & \
	  $(call SIGNOFF_AFTER_BUILD,$(C65),feed-sweep,$(DERIVATIVE_MAKE) feed-sweep FEED_SWEEP_JOBS=$(DERIVATIVE_SWEEP_JOBS) \
	    $(DERIVATIVE_SWEEP_ARGS)); wait; } & \
	{ $(call SIGNOFF_AFTER_BUILD,$(GRADE),feed-sweep-self-test,$(SIGNOFF_MAKE) feed-sweep-self-test FEED_SWEEP_JOBS=2); \
	  $(call SIGNOFF_AFTER_BUILD,$(C65),feed-sweep-self-test,$(DERIVATIVE_MAKE) feed-sweep-self-test FEED_SWEEP_JOBS=2); } & \
	{ $(call SIGNOFF_AFTER_BUILD,$(GRADE),abutment,$(SIGNOFF_MAKE) abutment); \
	  $(call SIGNOFF_AFTER_BUILD,$(C65),abutment,$(DERIVATIVE_MAKE) abutment); } & \
	wait; $(call SIGNOFF_SHOW,$(foreach config,$(GRADE) $(C65),capture-paths-$(config) abutment-$(config) \
	  feed-sweep-self-test-$(config) feed-sweep-$(config)))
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
CI_SUITES = model unit control bench bench-1100 bench-1.3.1 bench-1.4 credits formal signoff signoff-1100 \
  signoff-1.3.1 signoff-1.4 synthesis flow equivalence-synth equivalence-place
CI_CORES ?= $(NUM_CORES)
CI_SIGNOFF_CORES ?= 6
CI_RELEASE_SIGNOFF_CORES ?= 1
CI_FORMAL_JOBS ?= 3
CI_SIGNOFF = signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci
# The suites of the derivative and the kept releases run only the lock and design checks of their
# configurations. Their benches run in bench-1100, bench-1.3.1 and bench-1.4. $(1) configuration,
# $(2) suite.
CI_RELEASE_SIGNOFF = signoff run signoff/$(1).toml --only lock,design -j $(CI_RELEASE_SIGNOFF_CORES) \
  --out $(BUILD)/signoff/ci-$(2)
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

# A design file of a release names its extracted tree under build/ of this tree, so the targets
# that read one need BUILD at its default. $(1) release, $(2) design file
RELEASE_AT_HOME = test build/release-$(1)/src -ef $(BUILD)/release-$(1)/src \
  || { echo "$(2) reads build/release-$(1)/src, and BUILD is elsewhere"; exit 1; }
RELEASE_DESIGN = designs/fde_engine_1_3_1.json
RELEASE_1_4_DESIGN = designs/fde_engine_1100.json
DERIVATIVE_DESIGN = designs/fde_engine_1100_c65.json

# BENCHES
# The whole top-level bench: the runs listed in a design file, which the sign-off runs as well, and
# the random-start run, which only this target runs, all at the design file's core_clk period.
# bench runs it on rtl/ at 1.0 ns, bench-1100 on rtl/ at the derivative's 0.909 ns, bench-1.3.1 on
# the RTL of release 1.3.1 at 1.0 ns and bench-1.4 on that of release 1.4 at 0.909 ns.
BENCH_JOBS ?= $(NUM_CORES)
.PHONY: bench bench-1100 bench-1.3.1 bench-1.4
bench:
	FDE_DESIGN=$(DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

bench-1100:
	FDE_DESIGN=$(DERIVATIVE_DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench-1100 FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

bench-1.3.1: release-1.3.1-src
	@$(call RELEASE_AT_HOME,1.3.1,$(RELEASE_DESIGN))
	FDE_DESIGN=$(RELEASE_DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench-1.3.1 FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

bench-1.4: release-1.4-src
	@$(call RELEASE_AT_HOME,1.4,$(RELEASE_1_4_DESIGN))
	FDE_DESIGN=$(RELEASE_1_4_DESIGN) FDE_BENCH_BUILD=$(BUILD)/bench-1.4 FDE_BENCH_JOBS=$(BENCH_JOBS) sh tb/run.sh

# CREDIT MARGIN
# The full-rate part of the top-level bench at pools and return delays on both sides of the margin
# at each core_clk period (tests/credits/README.rst): rtl/ at 1.0 ns and at the derivative's
# 0.909 ns, side by side.
CREDITS_DIR = $(BUILD)/credits
.PHONY: credits
credits:
	@mkdir -p $(CREDITS_DIR)
	bash tests/credits/run.sh $(DESIGN) $(CREDITS_DIR)/$(GRADE) > $(CREDITS_DIR)/$(GRADE).log 2>&1 & grade=$$!; \
	bash tests/credits/run.sh $(DERIVATIVE_DESIGN) $(CREDITS_DIR)/fde_engine_1100_c65 > $(CREDITS_DIR)/fde_engine_1100_c65.log 2>&1; \
	derivative=$$?; wait $$grade; grade=$$?; \
	cat $(CREDITS_DIR)/$(GRADE).log $(CREDITS_DIR)/fde_engine_1100_c65.log; \
	[ $$grade -eq 0 ] && [ $$derivative -eq 0 ]

# A partial sign-off passes on exit code 0, the verdict SIGNOFF PARTIAL and no line that starts
# with FAIL. $(1) command, $(2) log.
CI_PARTIAL = mkdir -p $(CI_DIR); $(1) > $(2) 2>&1; code=$$?; cat $(2); \
  [ $$code -eq 0 ] && tail -n 1 $(2) | grep -q '^SIGNOFF PARTIAL ' && ! grep -q '^FAIL' $(2)
.PHONY: ci-signoff ci-signoff-1100 ci-signoff-1.3.1 ci-signoff-1.4
ci-signoff:
	$(call CI_PARTIAL,$(CI_SIGNOFF),$(CI_DIR)/signoff-run.log)

ci-signoff-1100: derivative-src
	$(call CI_PARTIAL,$(call CI_RELEASE_SIGNOFF,fde_engine_1100_c65,1100),$(CI_DIR)/signoff-1100-run.log)

ci-signoff-1.3.1: release-1.3.1-src
	@$(call RELEASE_AT_HOME,1.3.1,$(RELEASE_DESIGN))
	$(call CI_PARTIAL,$(call CI_RELEASE_SIGNOFF,fde_engine_1_3_1,1.3.1),$(CI_DIR)/signoff-1.3.1-run.log)

ci-signoff-1.4: release-1.4-src
	@$(call RELEASE_AT_HOME,1.4,$(RELEASE_1_4_DESIGN))
	$(call CI_PARTIAL,$(call CI_RELEASE_SIGNOFF,fde_engine_1100,1.4),$(CI_DIR)/signoff-1.4-run.log)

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
ci-suite-bench-1100:
	$(call ci_suite,bench-1100,$(CI_MAKE) bench-1100)
ci-suite-bench-1.3.1: release-1.3.1-src
	$(call ci_suite,bench-1.3.1,$(CI_MAKE) bench-1.3.1)
ci-suite-bench-1.4: release-1.4-src
	$(call ci_suite,bench-1.4,$(CI_MAKE) bench-1.4)
ci-suite-credits:
	$(call ci_suite,credits,$(CI_MAKE) credits)
ci-suite-formal:
	$(call ci_suite,formal,FORMAL_BUILD_DIR=$(BUILD)/formal FORMAL_JOBS=$(CI_FORMAL_JOBS) bash tests/formal/run.sh)
ci-suite-signoff:
	$(call ci_suite,signoff,$(CI_MAKE) ci-signoff)
ci-suite-signoff-1100: derivative-src
	$(call ci_suite,signoff-1100,$(CI_MAKE) ci-signoff-1100)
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
	@echo "CI on $(CI_CORES) cores: flow $(NUM_CORES), early sign-off $(EARLY_CORES), partial sign-off $(CI_SIGNOFF_CORES), releases' partial sign-offs $(CI_RELEASE_SIGNOFF_CORES) each, equivalence $(CI_EQUIV_THREADS)"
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
