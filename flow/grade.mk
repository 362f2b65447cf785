# The 1.25 GHz grade: the 1.125 GHz product's function, outlines, pins and
# spare cells, closed with core_clk at 800 ps and axi_clk at 1,600 ps

.PHONY: grade-sources

GRADE = build/grade
GRADE_SOURCE = $(GRADE)/src
GRADE_CORE_NS = 0.8
GRADE_AXI_NS = 1.6

# The grade's copy of the sources and their descriptions at its clocks: the
# macro's, with the bench's runs, and the tile's. The copy keeps the paths
# of release 1.5's grade, whose tile layout the grade keeps.
grade-sources:
	@echo "sources: copying rtl/, tb/, model/, the case files and design.json to $(GRADE_SOURCE)"
	rm -rf $(GRADE_SOURCE)
	mkdir -p $(GRADE_SOURCE)/tests/cases
	cp -r rtl tb model design.json $(GRADE_SOURCE)/
	cp tests/cases/*.hex $(GRADE_SOURCE)/tests/cases/
	python3 scripts/design_copy.py $(GRADE_SOURCE) $(GRADE)/design.json --runs $(GRADE)/bench_runs.txt \
	  --clock core_clk=$(GRADE_CORE_NS) --clock axi_clk=$(GRADE_AXI_NS) \
	  --flow-config flow/vsma_1250/config.mk --sdc constraints/1250/vsma_func.sdc
	python3 scripts/design_copy.py $(GRADE_SOURCE) $(GRADE)/vsma_tile.json --design designs/vsma_tile.json \
	  --clock core_clk=$(GRADE_CORE_NS) --flow-config flow/vsma_tile_1250/config.mk \
	  --sdc constraints/1250/vsma_tile_func.sdc

# Layout, sign-off, hand-off views and own checks of the grade. Every part
# runs even when an earlier one fails, and the target fails if any did.
.PHONY: grade-signoff grade-signoff-build grade-signoff-runs grade-handoff grade-own-checks \
  grade-handoff-compare grade-tile-check

GRADE_TILE_SIGNOFF = signoff/vsma_tile_1250.toml
GRADE_TOP_SIGNOFF = signoff/vsma_1250.toml
GRADE_HANDOFF = build/handoff_1250
GRADE_SIGNOFF_RUN ?= signoff-1250-$(shell git rev-parse --short HEAD)

# The own checks and hand-off views on the grade's levels, sources and
# targets: power at the 125 mW target's energy per cycle, 139 mW at 800 ps
GRADE_OWN_SETTINGS = OWN=build/own_checks_1250 TILE_LEVEL=vsma_tile_1250 TOP_LEVEL=vsma_1250 \
  TILE_LIMITS=signoff/vsma_tile_1250.limits.toml TOP_LIMITS=signoff/vsma_1250.limits.toml \
  FUNC_SDC=constraints/1250/vsma_func.sdc OWN_SOURCE=$(GRADE_SOURCE) OWN_MODEL_CONFIG=flow/vsma_1250/config.mk \
  OWN_TILE_SIGNOFF=$(GRADE_TILE_SIGNOFF) OWN_TOP_SIGNOFF=$(GRADE_TOP_SIGNOFF) \
  OWN_TILE_ABSTRACT=build/vsma_tile_1250/abstract POWER_LIMIT=139 \
  HANDOFF=$(GRADE_HANDOFF) ROW_BUILD=build/handoff_row_1250 ROW_PICTURE=doc/images/vsma_1250_row.png \
  VIEWS=build/test_views_1250 VIEWS_WORK=build/test_views_work_1250 VIEWS_PERIOD=800 \
  VIEWS_SDC=$(GRADE_VIEWS_SDC) VIEWS_RUN=$(GRADE_SIGNOFF_RUN) MBIST_PERIOD_NS=0.8
GRADE_HANDOFF_SETTINGS = HANDOFF=$(GRADE_HANDOFF) \
  HANDOFF_LAYOUT=build/signoff/vsma_1250/layout HANDOFF_PARASITICS=build/signoff/vsma_1250/parasitics \
  HANDOFF_TILE_LAYOUT=build/signoff/vsma_tile_1250/layout \
  HANDOFF_TILE_PARASITICS=build/signoff/vsma_tile_1250/parasitics \
  HANDOFF_GDS=build/vsma_1250/final.gds HANDOFF_ABSTRACT=build/vsma_1250/abstract \
  HANDOFF_FUNC_SDC=constraints/1250/vsma_func.sdc HANDOFF_TIME=$(MACRO_HANDOFF_TIME) \
  HANDOFF_TILE_TIME=$(GRADE_TILE_HANDOFF_TIME)

# The grade's macro views carry revision 2's time, as the 1.125 GHz
# product's do, and its tile views keep release 1.4's time (commit 9500808),
# with which release 1.5 handed off the same tile
GRADE_TILE_HANDOFF_TIME = 1798329050

grade-signoff:
	$(MAKE) --no-print-directory grade-signoff-build
	status=0; \
	$(MAKE) --no-print-directory grade-tile-check || status=1; \
	$(MAKE) --no-print-directory grade-signoff-runs || status=1; \
	$(MAKE) --no-print-directory grade-handoff RUN=$(GRADE_SIGNOFF_RUN) || status=1; \
	$(MAKE) --no-print-directory grade-handoff-compare || status=1; \
	$(MAKE) --no-print-directory grade-own-checks || status=1; \
	exit $$status

grade-signoff-build:
	$(MAKE) --no-print-directory grade-sources
	$(GRADE_TILE) finish gds abstract
	$(GRADE_TOP) finish gds abstract

grade-signoff-runs:
	status=0; \
	$(SIGNOFF) $(GRADE_TILE_SIGNOFF) -j $(OWN_THREADS) --out $(SIGNOFF_OUT)/vsma_tile_1250 || status=1; \
	$(SIGNOFF) $(GRADE_TOP_SIGNOFF) -j $(OWN_THREADS) --out $(SIGNOFF_OUT)/vsma_1250 || status=1; \
	exit $$status

grade-handoff:
	$(MAKE) --no-print-directory handoff $(GRADE_HANDOFF_SETTINGS)

grade-tile-check:
	$(MAKE) --no-print-directory tile-check TILE_CHECK=vsma_tile_1250.gds=build/vsma_tile_1250/final.gds

# Every file of the grade's hand-off must equal release 2.4's grade
# manifest. Without it, every file but the abstract must equal release
# 2.3's grade manifest.
GRADE_MANIFEST = releases/release_2_4_grade_manifest.txt
GRADE_BASE_MANIFEST = releases/release_2_3_grade_manifest.txt
grade-handoff-compare:
	$(MAKE) --no-print-directory handoff-compare HANDOFF=$(GRADE_HANDOFF) \
	  $(call handoff_reference,$(GRADE_MANIFEST),$(GRADE_BASE_MANIFEST))

grade-own-checks:
	$(MAKE) --no-print-directory own-checks $(GRADE_OWN_SETTINGS)

# Continuous integration of what the grade does not share with the 1.125 GHz
# product: its lock and design checks, its placed tile and its stitched top
# on that tile's views, each with an early sign-off run
.PHONY: ci-grade
GRADE_CI_CHECKS = lock,design
ci-grade:
	@echo "ci grade: sources at 800 ps"
	$(MAKE) --no-print-directory grade-sources
	@echo "ci grade: sign-off of the sources ($(GRADE_CI_CHECKS))"
	$(SIGNOFF) $(GRADE_TILE_SIGNOFF) -j 4 --only $(GRADE_CI_CHECKS) --out build/signoff/vsma_tile_1250.sources
	$(SIGNOFF) $(GRADE_TOP_SIGNOFF) -j 4 --only $(GRADE_CI_CHECKS) --out build/signoff/vsma_1250.sources
	@echo "ci grade: tile layout through placement, with its early sign-off"
	$(GRADE_TILE) place
	$(SIGNOFF) $(GRADE_TILE_SIGNOFF) --early build/vsma_tile_1250/4_place.def --out build/signoff/vsma_tile_1250.early
	@echo "ci grade: the top through scan stitching on the tile's views, with its early sign-off"
	$(GRADE_TILE) abstract
	$(GRADE_TOP) stitch
	$(SIGNOFF) $(GRADE_TOP_SIGNOFF) --early build/vsma_1250/5_stitch.def --out build/signoff/vsma_1250.early
	@echo "ci grade: passed"

# A routed tile timed at the grade's clock on its extracted wires, with the
# failing endpoints counted by register group: the released tile by default
.PHONY: grade-trial
TRIAL_BUILD ?= build/vsma_tile
grade-trial:
	@mkdir -p build/grade/trial
	$(GRADE_TILE) trial TRIAL_DATABASE=$(TRIAL_BUILD)/final.odb TRIAL_SPEF=$(TRIAL_BUILD)/final.spef

# Figures of the integration notes for the grade, from the records of a
# release run
.PHONY: grade-integration-figures
grade-integration-figures:
	@test -n "$(RUN)" || { echo "grade-integration-figures: name the release run, for example RUN=release-1.4"; exit 1; }
	python3 scripts/integration_figures.py --limits signoff/vsma_1250.limits.toml --offset-limit $(FLAT_OFFSET_LIMIT) \
	  --run $(RUN) --records $(RECORDS) --release $(RELEASE_RECORDS) \
	  --checks $(filter-out $(NOT_RUN),$(patsubst own-%,%,$(OWN_CHECKS))) --not-run $(NOT_RUN) \
	  --top vsma_1250 --tile vsma_tile_1250 --own-checks own_checks_1250 --handoff handoff_1250 \
	  --output doc/integration_figures_1250.rst

# The grade's tile keeps release 1.3's pins, which this table holds, taken
# from the 1.125 GHz product's tile floorplan, which is still release 1.3's
.PHONY: grade-tile-pin-table
grade-tile-pin-table:
	$(TILE) floorplan
	python3 scripts/tile_pins.py --def build/vsma_tile/1_floorplan.def --output flow/vsma_tile_1250/pins.txt \
	  --source "release 1.3's tile floorplan (make grade-tile-pin-table)"
