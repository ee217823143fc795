# Included by the Makefile, whose variables it uses.

# SUPPLY STRAPS AGAINST RELEASE 1.3.1
# A parent built for release 1.3.1 keeps its V7 vias at the crossings of that release's M7 straps,
# so the centre line of every one of them must lie on a strap of the same net in the LEF view and
# on none of the other net. The pin table makes the comparison in check-views and writes it into
# the integration notes. The self-test damages copies of the view (the grid moved 2.7 um and
# 1.0 um, one VDD strap given to VSS, one cut by a gap), each of which must fail.
STRAP_REFERENCE = $(RELEASE_B)/views/fde_engine.lef
STRAP_REFERENCE_CELL = fde_engine
STRAP_REFERENCE_NAME = 'release 1.3.1'
STRAP_SUPPLY = $(PYTHON) scripts/strap_check.py supply --view $(VIEW_DIR)/$(VIEW_CELL).lef --cell $(VIEW_CELL) \
  --reference $(STRAP_REFERENCE) --reference-cell $(STRAP_REFERENCE_CELL) --name $(STRAP_REFERENCE_NAME) \
  --work $(VIEW_WORK)/straps

# SUPPLY STRAPS AT THE SEAMS
# The abutment deck sees shapes, not nets, so two straps of different nets that overlap at a seam
# pass it. The nets are read from the DEF's special nets, because the GDS names a net only with
# one pin label on one strap. Every M7 shape of the GDS at the north and south die edge must be a
# strap of the DEF there, so that the nets belong to the shapes that are stacked. The copies are
# placed as the abutment stack places them, and every strap that reaches a seam must meet a strap
# of its own net on the other side over the full width of the narrower of the two, and touch none
# of the other net. With the same layout in every copy a strap that reaches the edge meets its own
# mirror image, so on one layout the check adds the GDS against the DEF and the straps counted at
# each seam, and it fails where no strap of a net reaches a seam. The self-test damages the middle
# copy: one VDD strap given to VSS, one VDD strap moved 2.7 um east (onto a VSS strap at 5.4 um
# per net), and an M7 shape at its north edge in the GDS alone.
STRAP_SEAMS = $(PYTHON) scripts/strap_check.py seams --def $(ABUT_GDS:.gds=.def) --gds $(ABUT_GDS) \
  --work $(ABUT_DIR)/straps

.PHONY: abutment-straps
abutment-straps:
	@failed=0; \
	$(STRAP_SEAMS) || failed=1; \
	$(STRAP_SEAMS) --self-test || failed=1; \
	exit $$failed
