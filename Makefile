# Smolyan-VSMA build

SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c

TILE = $(MAKE) --no-print-directory -f flow/common/flow.mk DESIGN_CONFIG=flow/vsma_tile/config.mk
TOP = $(MAKE) --no-print-directory -f flow/common/flow.mk DESIGN_CONFIG=flow/vsma/config.mk
SIGNOFF = signoff run
TILE_SIGNOFF = signoff/vsma_tile.toml
TOP_SIGNOFF = signoff/vsma.toml
# The 1.25 GHz grade's levels
GRADE_TILE = $(MAKE) --no-print-directory -f flow/common/flow.mk DESIGN_CONFIG=flow/vsma_tile_1250/config.mk
GRADE_TOP = $(MAKE) --no-print-directory -f flow/common/flow.mk DESIGN_CONFIG=flow/vsma_1250/config.mk

.PHONY: all synth tile ci ci-sources ci-row ci-tile ci-top ci-cases clean

all: tile

include tools/tools.mk
include flow/signoff.mk
include flow/handoff.mk
include flow/row.mk
include flow/tile_bench.mk
include flow/release.mk
include flow/grade.mk
include flow/layers.mk
include flow/test_views.mk
include flow/pattern_sim.mk
include flow/mbist.mk
include flow/spacing.mk
include flow/abstract.mk

# Synthesis of both levels
synth:
	$(TILE) synth
	$(TOP) synth

# Tile layout through placement, with its abstract for the top
tile:
	$(TILE) place abstract

# One stage or check of a level, such as tile-floorplan or top-synth
tile-%:
	$(TILE) $*
top-%:
	$(TOP) $*
grade-tile-%:
	$(GRADE_TILE) $*
grade-top-%:
	$(GRADE_TOP) $*

# Load-bus pin report of the top's layout
PIN_REPORT_DEF ?= build/vsma/4_place.def
.PHONY: pin-report
pin-report:
	python3 scripts/pin_report.py $(PIN_REPORT_DEF)

# Repair buffers of the top's final layout by cause and by what they drive.
# The tile's netlist gives its port list.
BUFFER_NETLIST ?= build/vsma/final.v
BUFFER_DEF ?= build/vsma/final.def
BUFFER_BLOCK_NETLIST ?= build/vsma_tile/final.v
.PHONY: top-buffer-classes
top-buffer-classes:
	python3 scripts/repair_buffers.py --top vsma --netlist $(BUFFER_NETLIST) $(BUFFER_BLOCK_NETLIST) \
	  --def $(BUFFER_DEF) --liberty $(SS_LIBS) $(SRAM_LIBS)

# Continuous integration
# The grade's part runs beside the rest, on its own threads, with its own log
ci: tools-present
	@mkdir -p build/logs
	@echo "ci: the 1.25 GHz grade's part, log in build/logs/ci_grade.log"
	$(MAKE) --no-print-directory ci-grade > build/logs/ci_grade.log 2>&1 & grade=$$!; \
	status=0; \
	$(MAKE) --no-print-directory ci-sources tile-bench ci-row ci-tile ci-top ci-cases || status=1; \
	wait $$grade || { tail -n 40 build/logs/ci_grade.log; echo "ci: the grade's part failed"; status=1; }; \
	grep -h "^ci grade\|^SIGNOFF" build/logs/ci_grade.log; \
	test $$status = 0
	@echo "ci: passed"

# Sign-off of the sources alone: the bench, its coverage and its mutants
CI_SIGNOFF_CHECKS = lock,design,bench,coverage,mutants
ci-sources:
	@echo "ci: sign-off of the sources ($(CI_SIGNOFF_CHECKS))"
	$(SIGNOFF) $(TOP_SIGNOFF) -j 4 --only $(CI_SIGNOFF_CHECKS)

# Four RTL copies in a row, and the row that chains its bus one cycle late
ci-row:
	@echo "ci: four copies in a row"
	$(MAKE) --no-print-directory row-function row-cases

# The tile through placement, its layout checks, its equivalence with the
# RTL, its constraints against the limits, and its floorplan targets
ci-tile:
	@echo "ci: tile layout through placement"
	$(TILE) place checks equiv
	@echo "ci: early sign-off of the placed tile"
	$(SIGNOFF) $(TILE_SIGNOFF) --early build/vsma_tile/4_place.def
	@echo "ci: floorplan and scan targets of the tile"
	$(TILE) floorplan-check

# The top placed and stitched on the tile's views, against its limits and
# its floorplan targets. The chains must be stitched, or the scan_out
# exception matches no path.
ci-top:
	@echo "ci: the top through scan stitching, on the tile's views"
	$(TILE) abstract
	$(TOP) stitch
	@echo "ci: early sign-off of the top's stitched layout"
	$(SIGNOFF) $(TOP_SIGNOFF) --early build/vsma/5_stitch.def
	@echo "ci: floorplan and scan targets of the top"
	$(TOP) floorplan-check

# Bad inputs that the own checks must refuse
CASES = build/tests
ci-cases:
	@echo "ci: checks on bad inputs"
	$(TILE) place
	scripts/expect_failure.sh floorplan_bad "18 checks failed" \
	  $(TILE) floorplan-check FLOORPLAN_CHECK_DEF=tests/cases/floorplan_bad.def \
	    FLOORPLAN_CHECK_NETLIST=tests/cases/floorplan_bad.v FLOORPLAN_CHECK_SETTINGS=tests/cases/floorplan_bad.env \
	    FLOORPLAN_CHECK_LEFS='$$(SRAM_LEFS)'
	scripts/expect_failure.sh flow_unmatched "match nothing" \
	  $(TILE) check-input CHECK_INPUT=build/vsma_tile/4_place.def CHECK_SDC=tests/cases/flow_unmatched.sdc \
	    CHECK_BUILD=$(CASES)/flow_unmatched
	scripts/expect_failure.sh flow_unconstrained "constraints leave gaps" \
	  $(TILE) check-input CHECK_INPUT=build/vsma_tile/4_place.def CHECK_SDC=tests/cases/flow_unconstrained.sdc \
	    CHECK_BUILD=$(CASES)/flow_unconstrained
	$(TILE) case-input CASE_SCRIPT=tests/cases/flow_overlap.tcl CASE_OUTPUT=$(CASES)/flow_overlap/placed.def
	scripts/expect_failure.sh flow_overlap "placement:" \
	  $(TILE) check-input CHECK_INPUT=$(CASES)/flow_overlap/placed.def CHECK_SDC=constraints/vsma_tile_func.sdc \
	    CHECK_BUILD=$(CASES)/flow_overlap
	$(TILE) case-input CASE_SCRIPT=tests/cases/flow_unpowered.tcl CASE_OUTPUT=$(CASES)/flow_unpowered/placed.def
	scripts/expect_failure.sh flow_unpowered "supply pins on no supply net" \
	  $(TILE) check-input CHECK_INPUT=$(CASES)/flow_unpowered/placed.def CHECK_SDC=constraints/vsma_tile_func.sdc \
	    CHECK_BUILD=$(CASES)/flow_unpowered
	scripts/expect_failure.sh pin_report_moved "load-bus pin pairs differ" \
	  python3 scripts/pin_report.py tests/cases/pin_report_moved.def
	scripts/expect_failure.sh repair_buffers_unknown "gives no known origin" \
	  python3 scripts/repair_buffers.py --top repair_buffers_unknown --netlist tests/cases/repair_buffers_unknown.v \
	    --liberty $(SS_LIBS)
	$(MAKE) --no-print-directory tile-bench-cases
	$(MAKE) --no-print-directory power-parts-case
	scripts/expect_failure.sh handoff_manifest_dated "1 of 4 files differ" \
	  python3 scripts/manifest_compare.py tests/cases/handoff_manifest_first.txt tests/cases/handoff_manifest_dated.txt
	scripts/expect_failure.sh handoff_spef_undated "DATE lines in its header, not one" \
	  python3 scripts/handoff_spef.py --spef tests/cases/handoff_spef_undated.spef --time 0 \
	    --output $(CASES)/handoff_spef_undated/vsma_case.spef
	$(MAKE) --no-print-directory integration-figures-case
	$(MAKE) --no-print-directory tile-check-case lef-compare-cases mbist-power-cases mbist-cases
	$(MAKE) --no-print-directory transition-cases views-cases pattern-cases

clean:
	rm -rf build/vsma_tile build/vsma build/tests build/own_checks
