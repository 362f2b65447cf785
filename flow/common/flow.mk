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
LOAD = flow/common/load.tcl
CONSTRAINTS = $(SDC_MODES) $(SDC_PIECES)
export NETLIST = $(B)/synth.v
export STAGE_INPUT =
export EQUIV_DIR = $(B)/equiv

.PHONY: FORCE synth floorplan scan power place checks abstract equiv
synth: $(B)/synth.v
floorplan: $(B)/1_floorplan.odb
scan: $(B)/2_scan.odb
power: $(B)/3_power.odb
place: $(B)/4_place.odb
checks: $(B)/checks.passed
abstract: $(B)/abstract/$(DESIGN_NAME).lef $(foreach corner,$(ABSTRACT_CORNERS),$(B)/abstract/$(DESIGN_NAME)_$(corner).lib)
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
$(STAMPS)/place: $(LOAD) flow/common/place.tcl $(CONSTRAINTS) $(B)/3_power.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/4_place.odb: $(STAMPS)/place
	$(call run_step,4_place,STAGE_INPUT=$(B)/3_power.odb $(PNR) flow/common/place.tcl)
$(B)/4_place.v $(B)/4_place.def: $(B)/4_place.odb

# Constraint, placement and grid checks of the placed level
$(B)/checks.passed: $(LOAD) flow/common/checks.tcl $(CONSTRAINTS) $(B)/4_place.odb
	$(call run_step,checks,STAGE_INPUT=$(B)/4_place.odb $(PNR) flow/common/checks.tcl)
	@touch $@

# Equivalence of the placed netlist with the RTL
$(B)/equiv.passed: $(B)/4_place.v $(SYNTH_SOURCES) tools/equivalence.sh scripts/drop_ports.py
	$(call run_step,equiv,$(check_equivalence))
	@touch $@

# Placed abstract: one LEF, and a Liberty view for each corner, each written
# in a session of its own
$(STAMPS)/abstract: $(LOAD) flow/common/abstract.tcl $(CONSTRAINTS) $(B)/4_place.odb FORCE
	@scripts/stamp.sh $@ $(filter-out FORCE,$^)
$(B)/abstract/$(DESIGN_NAME).lef: $(B)/abstract/$(DESIGN_NAME)_SS.lib
$(B)/abstract/$(DESIGN_NAME)_%.lib: $(STAMPS)/abstract
	$(call run_step,5_abstract_$*,STAGE_INPUT=$(B)/4_place.odb CORNER=$* $(PNR) flow/common/abstract.tcl)

# Floorplan and scan targets of the placed level. A case that must fail
# names its own layout, netlist, settings and views.
.PHONY: floorplan-check
FLOORPLAN_CHECK_DEF = $(B)/4_place.def
FLOORPLAN_CHECK_NETLIST = $(B)/synth.v
FLOORPLAN_CHECK_SETTINGS =
FLOORPLAN_CHECK_LEFS =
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
