# Metal and cuts beyond each level's outline against its abstract

.PHONY: abstract-outside-cases

abstract_outside = $(KLAYOUT_PYTHON) scripts/abstract_outside.py

# The grid of each level draws metal and cuts a little beyond its outline.
# A level above routes by the abstract alone, so each such shape must lie
# under an obstruction or a pin of the same layer: the tile's abstract, which
# the top's router reads, and the macro's abstract in the hand-off, which
# the chip's router reads, each against the GDS beside it.
OWN_CHECKS += own-abstract_outside_vsma_tile own-abstract_outside_vsma
own-abstract_outside_vsma_tile:
	$(call own_check,abstract_outside_vsma_tile,$(abstract_outside) --gds $(OWN_TILE_GDS) \
	  --lef $(OWN_TILE_ABSTRACT)/vsma_tile.lef --top vsma_tile --output $(OWN)/abstract_outside/vsma_tile.txt)
own-abstract_outside_vsma:
	$(call own_check,abstract_outside_vsma,$(abstract_outside) --gds $(HANDOFF)/$(HANDOFF_TOP).gds \
	  --lef $(HANDOFF)/$(HANDOFF_TOP).lef --top $(HANDOFF_TOP) --output $(OWN)/abstract_outside/vsma.txt)

# A block whose grid reaches beyond its outline: an abstract that shows each
# part beyond it must pass, one whose obstructions end at the outline must
# fail, and so must one that the check cannot read and a missing GDS
ABSTRACT_OUTSIDE_CASES = build/tests/abstract_outside
abstract-outside-cases:
	$(KLAYOUT_PYTHON) tests/cases/abstract_outside_inputs.py --top vsma --output $(ABSTRACT_OUTSIDE_CASES)
	$(abstract_outside) --gds $(ABSTRACT_OUTSIDE_CASES)/block.gds --lef $(ABSTRACT_OUTSIDE_CASES)/covered.lef \
	  --top vsma
	scripts/expect_failure.sh abstract_outside_clipped \
	  "FAIL: 6 of 7 parts beyond the outline lie under no obstruction or pin of the abstract, the first on M1" \
	  $(abstract_outside) --gds $(ABSTRACT_OUTSIDE_CASES)/block.gds --lef $(ABSTRACT_OUTSIDE_CASES)/clipped.lef \
	  --top vsma
	scripts/expect_failure.sh abstract_outside_polygon "unparsed statement in OBS: POLYGON" \
	  $(abstract_outside) --gds $(ABSTRACT_OUTSIDE_CASES)/block.gds --lef $(ABSTRACT_OUTSIDE_CASES)/polygon.lef \
	  --top vsma
	scripts/expect_failure.sh abstract_outside_missing "does not exist" \
	  $(abstract_outside) --gds $(ABSTRACT_OUTSIDE_CASES)/missing.gds --lef $(ABSTRACT_OUTSIDE_CASES)/covered.lef \
	  --top vsma
ci-cases: abstract-outside-cases
