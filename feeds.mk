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

# The early run times each mode at each corner in a session of one thread; six cores run them
# all at once.
EARLY_CORES ?= 6
early: $(B)/place/fde_engine.def
	test -f $(SIGNOFF_CONFIG) || { echo "$(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) --early $(B)/place/fde_engine.def -j $(EARLY_CORES)

