# Hand-off views and the row checks

ifeq ($(origin run_timing),undefined)
include tools/own_checks.mk
endif

.PHONY: handoff handoff-compare row-geometry row-timing row-picture row-checks handoff-cases

# Delivery folder, and the run that the views come from (such as top-09)
HANDOFF ?= build/handoff
RUN ?=
HANDOFF_TOP ?= vsma
HANDOFF_TILE ?= vsma_tile
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_MODES ?= func shift capture

# Sign-off leaves the layout and its extraction of each level here, and
# reads the macro's GDS and abstract from its build
HANDOFF_LAYOUT ?= build/signoff/$(HANDOFF_TOP)/layout
HANDOFF_PARASITICS ?= build/signoff/$(HANDOFF_TOP)/parasitics
HANDOFF_TILE_LAYOUT ?= build/signoff/$(HANDOFF_TILE)/layout
HANDOFF_TILE_PARASITICS ?= build/signoff/$(HANDOFF_TILE)/parasitics
HANDOFF_GDS ?= build/$(HANDOFF_TOP)/final.gds
HANDOFF_ABSTRACT ?= build/$(HANDOFF_TOP)/abstract
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_FUNC_SDC ?= $(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP)_func.sdc

# The SRAMs' derates name cells inside the macro, which the chip times
# through the Liberty models, so the delivered constraints leave them out
HANDOFF_SDC_LEAVE_OUT ?= constraints/vsma_srams.sdc

# Sign-off's extractor writes the time of extraction into each SPEF
# header. The copies carry a time that make gives instead, the commit's by
# default, so that one extraction gives one file. The tile's views may keep
# an earlier release's time. The GDS has its time fields at zero already.
HANDOFF_TIME ?= $(shell git log -1 --format=%ct HEAD)
HANDOFF_TILE_TIME ?= $(HANDOFF_TIME)

# Build the views, then their manifest. The netlist holds the macro and its
# tile, and the tile's parasitics come beside the macro's.
handoff:
	@test -n "$(RUN)" || { echo "handoff: name the run that the views come from, for example RUN=top-09"; exit 1; }
	@test -n "$(HANDOFF_TIME)" -a -n "$(HANDOFF_TILE_TIME)" || { echo "handoff: no time for the SPEF headers"; exit 1; }
	@echo "handoff: views of run $(RUN) into $(HANDOFF)"
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF)/$(HANDOFF_TOP).gds
	cp $(HANDOFF_ABSTRACT)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP).lef
	cat $(HANDOFF_LAYOUT)/final.v $(HANDOFF_TILE_LAYOUT)/final.v > $(HANDOFF)/$(HANDOFF_TOP).v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_ABSTRACT)/$(HANDOFF_TOP)_$$corner.lib $(HANDOFF)/$(HANDOFF_TOP)_$$corner.lib; \
	  python3 scripts/handoff_spef.py --spef $(HANDOFF_PARASITICS)/$$corner.spef --time $(HANDOFF_TIME) \
	    --output $(HANDOFF)/$(HANDOFF_TOP)_$$corner.spef; \
	  python3 scripts/handoff_spef.py --spef $(HANDOFF_TILE_PARASITICS)/$$corner.spef --time $(HANDOFF_TILE_TIME) \
	    --output $(HANDOFF)/$(HANDOFF_TILE)_$$corner.spef; \
	done
	for mode in $(HANDOFF_MODES); do \
	  sdc=$(HANDOFF_CONSTRAINTS)/$(HANDOFF_TOP)_$$mode.sdc; \
	  if [ $$mode = func ]; then sdc=$(HANDOFF_FUNC_SDC); fi; \
	  tclsh scripts/handoff_sdc.tcl -sdc $$sdc \
	    -netlist $(HANDOFF_LAYOUT)/final.v -top $(HANDOFF_TOP) -output $(HANDOFF)/$(HANDOFF_TOP)_$$mode.sdc \
	    -leave_out "$(HANDOFF_SDC_LEAVE_OUT)"; \
	done
	@commit=$$(git rev-parse HEAD); \
	if [ -n "$$(git status --porcelain)" ]; then commit=$$commit-dirty; fi; \
	cd $(HANDOFF); \
	{ \
	  echo "# $(HANDOFF_TOP) hand-off views"; \
	  echo "commit $$commit"; \
	  echo "run $(RUN)"; \
	  echo "time $$(date -u -d @$(HANDOFF_TIME) +%Y-%m-%dT%H:%M:%SZ) in the macro's SPEF headers," \
	    "$$(date -u -d @$(HANDOFF_TILE_TIME) +%Y-%m-%dT%H:%M:%SZ) in the tile's, 0 in the GDS"; \
	  echo "# file corner sha256"; \
	  for file in $$(ls | grep -v MANIFEST.txt); do \
	    corner=$$(echo $$file | sed -n 's/.*_\(SS\|TT\|FF\)\.[a-z]*$$/\1/p'); \
	    echo "$$file $${corner:--} $$(sha256sum $$file | cut -d' ' -f1)"; \
	  done; \
	} > MANIFEST.txt
	@cat $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Two deliveries of one layout must list the same files with the same
# digests
HANDOFF_REFERENCE ?=
HANDOFF_EQUAL ?=
handoff-compare:
	@test -n "$(HANDOFF_REFERENCE)" || { echo "handoff-compare: name the other delivery, for example HANDOFF_REFERENCE=build/handoff_1"; exit 1; }
	python3 scripts/manifest_compare.py $(if $(filter %.txt,$(HANDOFF_REFERENCE)),$(HANDOFF_REFERENCE),$(HANDOFF_REFERENCE)/MANIFEST.txt) \
	  $(HANDOFF)/MANIFEST.txt $(if $(HANDOFF_EQUAL),--equal $(HANDOFF_EQUAL))

# The row checks read the delivery alone: four copies abutted in R0
ROW_COPIES = 4
ROW_BUILD ?= build/handoff_row
ROW_PICTURE ?= doc/images/vsma_row.png
ROW_PICTURE_WIDTH = 1600
ROW_TIMING_CORNERS = SS FF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The chip balances the row against the specified insertion from each
# clock pin
ROW_INSERTION_LIMIT = 595

row_geometry = python3 scripts/row_geometry.py --lef $(HANDOFF)/$(HANDOFF_TOP).lef --macro $(HANDOFF_TOP) \
  --copies $(ROW_COPIES)
row-geometry:
	$(row_geometry)

row_timing_settings = ROW_CELL=$(HANDOFF_TOP) ROW_COPIES=$(ROW_COPIES) ROW_BUILD=$(ROW_BUILD) \
  ROW_SDC=$(HANDOFF)/$(HANDOFF_TOP)_func.sdc ROW_INSERTION_LIMIT=$(ROW_INSERTION_LIMIT)
row_timing = status=0; for corner in $(ROW_TIMING_CORNERS); do \
  env $(row_timing_settings) ROW_CORNER=$$corner ROW_LIBERTY=$(HANDOFF)/$(HANDOFF_TOP)_$$corner.lib \
    $(call run_timing,scripts/row_timing.tcl) || status=1; done; test $$status = 0
row-timing:
	$(row_timing)

row_picture = $(KLAYOUT_PYTHON) scripts/row_picture.py --gds $(HANDOFF)/$(HANDOFF_TOP).gds \
  --lef $(HANDOFF)/$(HANDOFF_TOP).lef --macro $(HANDOFF_TOP) --blocks $(HANDOFF_TILE) --copies $(ROW_COPIES) \
  --width $(ROW_PICTURE_WIDTH) --output $(ROW_PICTURE)
row-picture:
	$(row_picture)

# Every row check runs, and the target fails if any did
row-checks:
	status=0; \
	( $(row_geometry) ) || { echo "row-checks: row geometry failed"; status=1; }; \
	( $(row_timing) ) || { echo "row-checks: row timing failed"; status=1; }; \
	( $(row_picture) ) || { echo "row-checks: row picture failed"; status=1; }; \
	test $$status = 0 && echo "row-checks: passed"

# Bad inputs that the hand-off and row checks must refuse
HANDOFF_CASES ?= build/tests
handoff-cases:
	scripts/expect_failure.sh handoff_sdc_internal "not resolved or not the macro's own" \
	  tclsh scripts/handoff_sdc.tcl -sdc tests/cases/handoff_sdc_internal.sdc -netlist $(HANDOFF)/$(HANDOFF_TOP).v \
	    -top $(HANDOFF_TOP) -output $(HANDOFF_CASES)/handoff_sdc_internal/$(HANDOFF_TOP)_case.sdc
	scripts/expect_failure.sh row_pin_moved "load-bus pin pairs differ" \
	  python3 scripts/row_geometry.py --lef tests/cases/row_pin_moved.lef --macro $(HANDOFF_TOP) --copies $(ROW_COPIES)
	python3 tests/cases/row_slow_model.py --model $(HANDOFF)/$(HANDOFF_TOP)_SS.lib \
	  --output $(HANDOFF_CASES)/row_slow_model/$(HANDOFF_TOP)_SS.lib
	scripts/expect_failure.sh row_slow_model "slacks across the abutments at SS are negative" \
	  env $(row_timing_settings) ROW_BUILD=$(HANDOFF_CASES)/row_slow_model ROW_CORNER=SS \
	    ROW_LIBERTY=$(HANDOFF_CASES)/row_slow_model/$(HANDOFF_TOP)_SS.lib $(call run_timing,scripts/row_timing.tcl)
	@echo "handoff cases: every case failed as expected"
