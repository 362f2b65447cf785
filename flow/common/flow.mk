# Stages of one level

include $(DESIGN_CONFIG)
include flow/common/asap7.mk
include tools/tools.mk

SHELL = /bin/bash
.SHELLFLAGS = -euo pipefail -c
.DELETE_ON_ERROR:

B = $(DESIGN_BUILD)
STAMPS = $(B)/stamps
LOGS = $(B)/logs
LOAD = flow/common/load.tcl $(LAYOUT_TOOL_SETTINGS)
CONSTRAINTS = $(SDC_MODES) $(SDC_PIECES)
export NETLIST = $(B)/synth.v
export STAGE_INPUT =
export EQUIV_DIR = $(B)/equiv

.PHONY: FORCE synth floorplan scan power place checks abstract abstract-placed equiv stitch cts route eco \
  finish gds signoff
synth: $(B)/synth.v
floorplan: $(B)/1_floorplan.odb
scan: $(B)/2_scan.odb
power: $(B)/3_power.odb
place: $(B)/4_place.odb
stitch: $(B)/5_stitch.odb
cts: $(B)/6_cts.odb
route: $(B)/7_route.odb
eco: $(B)/8_eco.odb
finish: $(B)/final.odb $(B)/final.spef
gds: $(B)/final.gds
checks: $(B)/checks.passed
abstract: $(B)/abstract/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B)/abstract/$(DESIGN_NAME)_$(corner).lib)
abstract-placed: $(B)/abstract_placed/$(DESIGN_NAME).lef \
  $(foreach corner,$(ABSTRACT_CORNERS),$(B)/abstract_placed/$(DESIGN_NAME)_$(corner).lib)
equiv: $(B)/equiv.passed

# Run a step with its log, and print the log's end if it fails
define run_step
@echo "[$(DESIGN_NAME)] $(1)"
@mkdir -p $(LOGS)
@start=$$SECONDS; \
if ! ( $(2) ) > $(LOGS)/$(1).log 2>&1; then \
  tail -n 40 $(LOGS)/$(1).log; \
  echo "[$(DESIGN_NAME)] $(1) failed, see $(LOGS)/$(1).log"; \
  exit 1; \
fi; \
echo "[$(DESIGN_NAME)] $(1) done in $$((SECONDS - start)) s"
endef

# Each stage keeps a stamp of its inputs' content, which scripts/stamp.sh
# rewrites only when that content changes. A stage is then redone for a change
# of content and not of date, and a run starts again from the last stage whose
# inputs changed.

# Synthesis
$(STAMPS)/synth: $(SYNTH_SOURCES) $(CONSTRAINTS) tools/synth.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/synth.v: $(STAMPS)/synth
	$(call run_step,synth,$(synthesize))

# Floorplan: outline, rows, tracks, taps and pins
$(STAMPS)/floorplan: $(LOAD) $(FLOORPLAN_FILES) $(CONSTRAINTS) $(B)/synth.v FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call run_step,1_floorplan,$(PNR) $(FLOORPLAN_TCL))

# Scan flop swap
$(STAMPS)/scan: $(LOAD) flow/common/scan.tcl $(CONSTRAINTS) $(B)/1_floorplan.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/2_scan.odb: $(STAMPS)/scan
	$(call run_step,2_scan,STAGE_INPUT=$(B)/1_floorplan.odb $(PNR) flow/common/scan.tcl)

# Power grid
$(STAMPS)/power: $(LOAD) flow/common/power.tcl $(PDN_TCL) $(CONSTRAINTS) $(B)/2_scan.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/3_power.odb: $(STAMPS)/power
	$(call run_step,3_power,STAGE_INPUT=$(B)/2_scan.odb $(PNR) flow/common/power.tcl)

# Global and detailed placement, with the first timing report
$(STAMPS)/place: $(LOAD) flow/common/place.tcl flow/common/spares.tcl $(PLACE_PRE_TCL) $(CONSTRAINTS) $(B)/3_power.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/4_place.odb: $(STAMPS)/place
	$(call run_step,4_place,STAGE_INPUT=$(B)/3_power.odb $(PNR) flow/common/place.tcl)
$(B)/4_place.v $(B)/4_place.def: $(B)/4_place.odb

# Scan chains stitched by location, each ending on a lockup latch
$(STAMPS)/stitch: $(LOAD) flow/common/stitch.tcl $(SCAN_ENDS_TCL) $(CONSTRAINTS) $(B)/4_place.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/5_stitch.odb: $(STAMPS)/stitch
	$(call run_step,5_stitch,STAGE_INPUT=$(B)/4_place.odb $(PNR) flow/common/stitch.tcl)
$(B)/5_stitch.def: $(B)/5_stitch.odb

# Clock tree, with setup and hold repaired in every mode at both corners
SCENES = $(LOAD) flow/common/scenes.tcl
$(STAMPS)/cts: $(SCENES) flow/common/cts.tcl $(CTS_PRE_TCL) $(CTS_POST_TCL) $(CTS_FILES) $(CONSTRAINTS) $(B)/5_stitch.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/6_cts.odb: $(STAMPS)/cts
	$(call run_step,6_cts,STAGE_INPUT=$(B)/5_stitch.odb $(PNR) flow/common/cts.tcl)
$(B)/6_cts.def: $(B)/6_cts.odb

# Global and detailed routing, with repair on the global routes and the rows
# filled
$(STAMPS)/route: $(SCENES) flow/common/route.tcl $(ROUTE_FILES) $(CONSTRAINTS) $(B)/6_cts.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/7_route.odb: $(STAMPS)/route
	$(call run_step,7_route,STAGE_INPUT=$(B)/6_cts.odb $(PNR) flow/common/route.tcl)
$(B)/7_route.def: $(B)/7_route.odb

# Extraction of the routed layout, which the ECO times
ROUTE_SPEF = $(B)/7_route.spef
$(STAMPS)/route_spef: $(SCENES) flow/common/extract.tcl $(CONSTRAINTS) $(B)/7_route.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(ROUTE_SPEF): $(STAMPS)/route_spef
	$(call run_step,7_extract,STAGE_INPUT=$(B)/7_route.odb SPEF_OUTPUT=$@ REPORT_STAGE=7_route \
	  $(PNR) flow/common/extract.tcl)

# ECO on the routed layout for what misses the flow's margins on extracted
# wires. It times the flow's own extraction, or sign-off's parasitics where
# ECO_SPEF_DIR names a sign-off run's parasitics folder.
export ECO_SPEF_DIR ?=
$(STAMPS)/eco: $(SCENES) flow/common/eco.tcl $(ECO_FILES) $(CONSTRAINTS) $(B)/7_route.odb $(ROUTE_SPEF) \
  $(if $(ECO_SPEF_DIR),$(wildcard $(ECO_SPEF_DIR)/*.spef)) FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/8_eco.odb: $(STAMPS)/eco
	$(call run_step,8_eco,STAGE_INPUT=$(B)/7_route.odb ROUTE_SPEF=$(ROUTE_SPEF) $(PNR) flow/common/eco.tcl)
$(B)/8_eco.def: $(B)/8_eco.odb

# Final database, DEF, netlist and constraints, then their extraction and
# the final timing reports
ifeq ($(METAL_BASE),)
$(STAMPS)/finish: $(SCENES) flow/common/finish.tcl $(CONSTRAINTS) $(B)/8_eco.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/final.odb: $(STAMPS)/finish
	$(call run_step,9_finish,STAGE_INPUT=$(B)/8_eco.odb $(PNR) flow/common/finish.tcl)
else

# A metal-only change takes the final layout of its frozen base, finds the
# base's nets that the change reads, and rewires spares on it
$(B)/decode.tcl: scripts/eco_decode.py scripts/netlist.py $(METAL_BASE)/final.v
	@mkdir -p $(B)
	$(call run_step,9_decode,python3 scripts/eco_decode.py --netlist $(METAL_BASE)/final.v --top $(DESIGN_NAME) \
	  --liberty $(SS_LIBS) $(METAL_ECO_DECODE) --output $@)
$(STAMPS)/finish: $(SCENES) flow/common/metal_eco.tcl $(METAL_ECO_TCL) $(CONSTRAINTS) $(METAL_BASE)/final.odb \
  $(B)/decode.tcl FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/final.odb: $(STAMPS)/finish
	$(call run_step,9_metal_eco,STAGE_INPUT=$(METAL_BASE)/final.odb ECO_DECODE_TCL=$(B)/decode.tcl \
	  $(PNR) $(METAL_ECO_TCL))
endif
$(B)/final.def $(B)/final.v: $(B)/final.odb
$(STAMPS)/final_spef: $(SCENES) flow/common/extract.tcl $(CONSTRAINTS) $(B)/final.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/final.spef: $(STAMPS)/final_spef
	$(call run_step,9_extract,STAGE_INPUT=$(B)/final.odb SPEF_OUTPUT=$@ REPORT_STAGE=final \
	  $(PNR) flow/common/extract.tcl)

# GDS of the final layout with the kit's cell layouts
$(STAMPS)/gds: scripts/stream_gds.py $(B)/final.def $(MACRO_GDS) $(BLOCK_GDS) FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/final.gds: $(STAMPS)/gds
	$(call run_step,9_gds,python3 scripts/stream_gds.py --def $(B)/final.def --tech $(KIT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) $(MACRO_GDS) \
	  --allow-empty $(GDS_ALLOW_EMPTY) $(BLOCK_GDS:%=--block-gds %) --out $@)

# Sign-off of the final layout
signoff: $(B)/final.def $(B)/final.gds
	signoff run signoff/$(DESIGN_NAME).toml -j $(NUM_THREADS) --out build/signoff/$(DESIGN_NAME)

# Constraint, placement and grid checks of the placed level
$(B)/checks.passed: $(LOAD) flow/common/checks.tcl $(CONSTRAINTS) $(B)/4_place.odb
	$(call run_step,checks,STAGE_INPUT=$(B)/4_place.odb $(PNR) flow/common/checks.tcl)
	@touch $@

# Equivalence of the placed netlist with the RTL
$(B)/equiv.passed: $(B)/4_place.v $(SYNTH_SOURCES) tools/equivalence.sh scripts/drop_ports.py
	$(call run_step,equiv,$(check_equivalence))
	@touch $@

# Abstract of the routed level for the top: one LEF, and a Liberty view for
# each corner, each written in a session of its own. The placed abstract
# lets the top start before the level is routed.
$(STAMPS)/abstract: $(LOAD) flow/common/abstract.tcl $(CONSTRAINTS) $(B)/final.odb $(B)/final.spef FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/abstract/$(DESIGN_NAME).lef: $(B)/abstract/$(DESIGN_NAME)_SS.lib
$(B)/abstract/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract
	$(call run_step,10_abstract_$*,STAGE_INPUT=$(B)/final.odb ABSTRACT_SPEF=$(B)/final.spef \
	  ABSTRACT_DIR=$(B)/abstract CORNER=$* $(PNR) flow/common/abstract.tcl)
$(STAMPS)/abstract_placed: $(LOAD) flow/common/abstract.tcl $(CONSTRAINTS) $(B)/4_place.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/abstract_placed/$(DESIGN_NAME).lef: $(B)/abstract_placed/$(DESIGN_NAME)_SS.lib
$(B)/abstract_placed/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract_placed
	$(call run_step,5_abstract_$*,STAGE_INPUT=$(B)/4_place.odb ABSTRACT_SPEF= \
	  ABSTRACT_DIR=$(B)/abstract_placed CORNER=$* $(PNR) flow/common/abstract.tcl)

# Floorplan and scan targets of the placed level. A case that must fail
# names its own layout, netlist, settings and views.
.PHONY: floorplan-check
FLOORPLAN_CHECK_DEF = $(B)/4_place.def
FLOORPLAN_CHECK_NETLIST = $(B)/synth.v
FLOORPLAN_CHECK_SETTINGS =
FLOORPLAN_CHECK_LEFS ?=
floorplan-check: $(FLOORPLAN_CHECK_DEF)
	$(if $(FLOORPLAN_CHECK_SETTINGS),set -a; . $(FLOORPLAN_CHECK_SETTINGS); set +a;) \
	python3 scripts/check_floorplan.py --level $(DESIGN_NAME) --def $(FLOORPLAN_CHECK_DEF) \
	  --netlist $(FLOORPLAN_CHECK_NETLIST) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_CHECK_LEFS)

# The layout checks and case edits on inputs named on the command line, for
# the cases that must fail
.PHONY: check-input case-input
check-input:
	STAGE_INPUT=$(CHECK_INPUT) SDC=$(CHECK_SDC) DESIGN_BUILD=$(CHECK_BUILD) $(PNR) flow/common/checks.tcl
case-input: $(B)/4_place.def
	$(call run_step,case_$(notdir $(basename $(CASE_SCRIPT))),STAGE_INPUT=$(B)/4_place.def \
	  CASE_OUTPUT=$(CASE_OUTPUT) DESIGN_BUILD=$(dir $(CASE_OUTPUT)) $(PNR) $(CASE_SCRIPT))

# Pictures of a stage's layout, drawn from its DEF with the open tools, and
# the congestion map of a global route beside it
IMAGE_STAGE ?= 4_place
.PHONY: image
image: $(B)/$(IMAGE_STAGE).def
	@echo "[$(DESIGN_NAME)] image of $(IMAGE_STAGE)"
	IMAGE_DEF=$(B)/$(IMAGE_STAGE).def IMAGE_FILE=$(B)/images/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/vsma/image.tcl > $(LOGS)/image_$(IMAGE_STAGE).log 2>&1

# Views of the routed level for the level above: GDS, LEF, Liberty at each
# corner, netlist, parasitics and the constraints of each mode
VIEWS = $(B)/views
.PHONY: views
views: $(B)/final.gds $(B)/final.v $(B)/final.spef abstract
	@mkdir -p $(VIEWS)
	cp $(B)/final.gds $(VIEWS)/$(DESIGN_NAME).gds
	cp $(B)/final.v $(VIEWS)/$(DESIGN_NAME).v
	cp $(B)/final.spef $(VIEWS)/$(DESIGN_NAME).spef
	cp $(B)/abstract/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B)/abstract/$(DESIGN_NAME)_$(corner).lib) $(VIEWS)/
	for sdc in $(B)/final_*.sdc; do cp $$sdc $(VIEWS)/$(DESIGN_NAME)_$${sdc##*/final_}; done
	@echo "[$(DESIGN_NAME)] views in $(VIEWS)"

# Each corner's timing model against the port timing of the routed layout at
# that corner. The layout is timed with the model's own constraints, every
# port at zero delay from its clock's edge at the pin.
MODEL_CHECK_LIMIT = 10
MODEL_CHECK_LOAD = 10
.PHONY: model-check
model-check: $(foreach corner,$(ABSTRACT_CORNERS),model-check-$(corner))
model-check-%: $(B)/abstract/$(DESIGN_NAME)_%.lib $(B)/final.odb $(B)/final.spef
	$(call run_step,model_timing_$*,STAGE_INPUT=$(B)/final.odb PORT_TIMING_CORNER=$* \
	  PORT_TIMING_SDC=$(B)/abstract/model_$*.sdc PORT_TIMING_SPEF=$(B)/final.spef \
	  PORT_TIMING_OUTPUT=$(B)/reports/port_timing_$*.txt $(PNR) scripts/port_timing.tcl)
	python3 scripts/model_check.py --model $< --cell $(DESIGN_NAME) --timing $(B)/reports/port_timing_$*.txt \
	  --load $(MODEL_CHECK_LOAD) --limit $(MODEL_CHECK_LIMIT)

# A model with one setup arc, then one clock-to-output arc, moved, which the
# check must refuse
.PHONY: model-check-case
model-check-case: $(B)/abstract/$(DESIGN_NAME)_SS.lib model-check-SS
	for type in setup_rising rising_edge; do \
	  python3 tests/cases/model_shifted.py --model $< --type $$type \
	    --output build/tests/model_shifted/$$type/$(DESIGN_NAME)_SS.lib && \
	  scripts/expect_failure.sh model_shifted_$$type "differ by more than $(MODEL_CHECK_LIMIT) ps" \
	    python3 scripts/model_check.py --model build/tests/model_shifted/$$type/$(DESIGN_NAME)_SS.lib \
	      --cell $(DESIGN_NAME) --timing $(B)/reports/port_timing_SS.txt --load $(MODEL_CHECK_LOAD) \
	      --limit $(MODEL_CHECK_LIMIT) || exit 1; \
	done

# A final layout timed in the constraints of this level, reports in its
# build, for a trial of a level at another clock
.PHONY: trial
trial:
	$(call run_step,trial,STAGE_INPUT=$(TRIAL_DATABASE) TRIAL_SPEF=$(TRIAL_SPEF) TRIAL_STAGE=trial \
	  $(PNR) flow/common/trial.tcl)
	grep "^Trial" $(LOGS)/trial.log
