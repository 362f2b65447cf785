# Metal spacing of both levels' GDS over the whole die

.PHONY: metal-spacing-cases

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
SPACING_THREADS = $(OWN_THREADS)
metal_spacing = $(KLAYOUT_PYTHON) scripts/metal_spacing.py --threads $(SPACING_THREADS)

# Sign-off's drc reads a sample of windows of a large die, and its deck
# leaves out M1 to M3 spacing wherever a shape has an edge of 36 nm or less,
# which every line end has. These checks measure every gap of each level's
# GDS against its layer's least spacing.
OWN_TILE_GDS ?= build/$(TILE_LEVEL)/final.gds
OWN_TOP_GDS ?= build/$(TOP_LEVEL)/final.gds
OWN_CHECKS += own-metal_spacing_vsma_tile own-metal_spacing_vsma
own-metal_spacing_vsma_tile:
	$(call own_check,metal_spacing_vsma_tile,$(metal_spacing) --gds $(OWN_TILE_GDS) --top vsma_tile \
	  --output $(OWN)/metal_spacing/vsma_tile.txt)
own-metal_spacing_vsma:
	$(call own_check,metal_spacing_vsma,$(metal_spacing) --gds $(OWN_TOP_GDS) --top vsma \
	  --output $(OWN)/metal_spacing/vsma.txt)

# A top wire whose line end stops 14 nm from a mirrored block's pad must
# fail, and one that stops 18 nm away must pass
SPACING_CASES = build/tests/metal_spacing
metal-spacing-cases:
	$(KLAYOUT_PYTHON) tests/cases/metal_spacing_inputs.py --top vsma --output $(SPACING_CASES)
	$(metal_spacing) --gds $(SPACING_CASES)/line_end_18nm.gds --top vsma
	scripts/expect_failure.sh metal_spacing_line_end "FAIL: 2 edge pairs under the least spacing, the first on M3" \
	  $(metal_spacing) --gds $(SPACING_CASES)/line_end_14nm.gds --top vsma
	scripts/expect_failure.sh metal_spacing_missing "does not exist" \
	  $(metal_spacing) --gds $(SPACING_CASES)/missing.gds --top vsma
ci-cases: metal-spacing-cases
