# Figures of the integration notes from a release run

.PHONY: integration-figures integration-figures-case

# Records of the run: the build folder of make signoff, and the outputs of
# signoff run --release on its layouts, one folder for each level
RECORDS ?= build
RELEASE_RECORDS ?= $(RECORDS)/release
INTEGRATION_FIGURES ?= doc/integration_figures.rst

integration_figures = python3 scripts/integration_figures.py --limits signoff/vsma.limits.toml \
  --offset-limit $(FLAT_OFFSET_LIMIT)

integration-figures:
	@test -n "$(RUN)" || { echo "integration-figures: name the release run, for example RUN=release-1.2"; exit 1; }
	$(integration_figures) --run $(RUN) --records $(RECORDS) --release $(RELEASE_RECORDS) \
	  --checks $(patsubst own-%,%,$(OWN_CHECKS)) --output $(INTEGRATION_FIGURES)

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

# A metal-only change is signed off on the base that make rebuilds from the
# frozen sources. That base must be the released one: its macro GDS, which
# holds the tiles, must give the digest of the base release's hand-off.
.PHONY: base-check base-check-case
BASE_MANIFEST ?= eco/base_manifest.txt
BASE_GDS ?= build/vsma/final.gds
base_check = python3 scripts/base_check.py --manifest $(1) --file vsma.gds=$(2)
base-check:
	$(call base_check,$(BASE_MANIFEST),$(BASE_GDS))
base-check-case:
	scripts/expect_failure.sh base_manifest_drifted "differs from the base release" \
	  $(call base_check,tests/cases/base_manifest_drifted.txt,tests/cases/base_manifest_drifted.txt)
