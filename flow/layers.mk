# Layer-by-layer comparison of two GDS files

ifndef KIT_TECH
include flow/common/asap7.mk
endif

.PHONY: gds-layers gds-layers-cases

# The two layouts, such as a released macro's GDS and a metal change's
GDS_LAYERS_BEFORE ?=
GDS_LAYERS_AFTER ?=
GDS_LAYERS_TOP ?= vsma
GDS_LAYERS_TABLE ?= build/gds_layers/$(GDS_LAYERS_TOP).txt
GDS_LAYERS_THREADS ?= 4
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds_layers = $(KLAYOUT_PYTHON) scripts/gds_layers.py --tech $(KIT_TECH) --threads $(GDS_LAYERS_THREADS)

# Write the table. The target measures and does not judge, so it fails
# only when a file cannot be read or lacks the top cell.
gds-layers:
	@test -n "$(GDS_LAYERS_BEFORE)" -a -n "$(GDS_LAYERS_AFTER)" || \
	  { echo "gds-layers: name both files, GDS_LAYERS_BEFORE and GDS_LAYERS_AFTER"; exit 1; }
	$(gds_layers) --before $(GDS_LAYERS_BEFORE) --after $(GDS_LAYERS_AFTER) --top $(GDS_LAYERS_TOP) \
	  --output $(GDS_LAYERS_TABLE)

# Refuse a missing file, a file cut short and a file without the top cell
GDS_LAYERS_CASES = build/tests/gds_layers
gds-layers-cases:
	$(KLAYOUT_PYTHON) tests/cases/gds_layers_inputs.py --top vsma --output $(GDS_LAYERS_CASES)
	scripts/expect_failure.sh gds_layers_missing "does not exist" \
	  $(gds_layers) --before $(GDS_LAYERS_CASES)/good.gds --after $(GDS_LAYERS_CASES)/missing.gds --top vsma
	scripts/expect_failure.sh gds_layers_truncated "cannot read" \
	  $(gds_layers) --before $(GDS_LAYERS_CASES)/truncated.gds --after $(GDS_LAYERS_CASES)/good.gds --top vsma
	scripts/expect_failure.sh gds_layers_renamed "has no cell vsma" \
	  $(gds_layers) --before $(GDS_LAYERS_CASES)/good.gds --after $(GDS_LAYERS_CASES)/renamed.gds --top vsma

# The cases take a few seconds, so CI runs them with the other bad inputs
ci-cases: gds-layers-cases
