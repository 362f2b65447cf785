# Figures of the integration notes from a release run

.PHONY: integration-figures integration-figures-case

# Records of the run: the build folder of make signoff, and the outputs of
# signoff run --release on its layouts, one folder for each level
RECORDS ?= build
RELEASE_RECORDS ?= $(RECORDS)/release
# Own checks that the run did not run or finish, which the figures name
NOT_RUN ?=
INTEGRATION_FIGURES ?= doc/integration_figures.rst

integration_figures = python3 scripts/integration_figures.py --limits signoff/vsma.limits.toml \
  --offset-limit $(FLAT_OFFSET_LIMIT)

integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: name the release run, for example RUN=release-1.2"; exit 1; }
	$(integration_figures) --run $(RUN) --records $(RECORDS) --release $(RELEASE_RECORDS) \
	  --checks $(filter-out $(NOT_RUN),$(patsubst own-%,%,$(OWN_CHECKS))) --not-run $(NOT_RUN) --output $(INTEGRATION_FIGURES)

# Records of a run whose core_clk insertion at TT is missing. The case
# holds only the checks that give figures.
FIGURES_CASE = tests/cases/integration_figures_missing
FIGURES_CASE_CHECKS = clock_tree_func_SS clock_tree_func_TT clock_tree_func_FF flat_timing_func_SS \
  flat_timing_func_FF fault_grade_vsma_tile fault_grade_vsma ir_share liberty_models row_geometry row_timing \
  scan_shift_vsma_axi0
integration-figures-case:
	scripts/expect_failure.sh integration_figures_missing "clock_tree_func_TT.log gives no core_clk insertion line" \
	  $(integration_figures) --run case --records $(FIGURES_CASE) --release $(FIGURES_CASE)/release \
	    --checks $(FIGURES_CASE_CHECKS) --output build/tests/integration_figures_missing/figures.rst

# Revision 2 keeps each product's released tile, so the tile's GDS must
# give the digest of release 1.5's. The grade names its own tile.
.PHONY: tile-check tile-check-case tile-manifest
TILE_MANIFEST ?= releases/release_1_5_tiles.txt
TILE_CHECK ?= vsma_tile.gds=build/vsma_tile/final.gds
tile_check = python3 scripts/base_check.py --manifest $(1) --file $(2)
tile-check:
	$(call tile_check,$(TILE_MANIFEST),$(TILE_CHECK))
tile-check-case:
	scripts/expect_failure.sh tile_manifest_drifted "differs from the base release" \
	  $(call tile_check,tests/cases/base_manifest_drifted.txt,vsma.gds=tests/cases/base_manifest_drifted.txt)

# Write the tiles' digests from a release's build, for the next revision to
# hold its tiles to
TILE_MANIFEST_BUILD ?= build
TILE_MANIFEST_COMMIT ?= $(shell git rev-parse HEAD)
tile-manifest:
	{ \
	  echo "# vsma_tile GDS of both products, written by make tile-manifest"; \
	  echo "commit $(TILE_MANIFEST_COMMIT)"; \
	  echo "time 0 in the GDS"; \
	  echo "# file corner sha256"; \
	  for level in vsma_tile vsma_tile_1250; do \
	    digest=$$(sha256sum $(TILE_MANIFEST_BUILD)/$$level/final.gds | cut -d' ' -f1); \
	    echo "$$level.gds - $$digest"; \
	  done; \
	} > $(TILE_MANIFEST)
	cat $(TILE_MANIFEST)
