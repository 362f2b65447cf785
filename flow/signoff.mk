# Sign-off of both levels and the project's own checks

include flow/common/asap7.mk
include tools/own_checks.mk

.PHONY: signoff product-signoff signoff-build signoff-runs product-handoff-compare own-checks own-checks-cases \
  power-parts power-parts-case transition-cases lef-compare-cases mbist-power-cases

OWN ?= build/own_checks
OWN_RESULTS = $(OWN)/results
OWN_THREADS = 4

# End any check that runs over an hour
OWN_LIMIT = timeout 3600

# Revision 2 builds both levels of the 1.125 GHz product from the sources in
# place to GDS, holds the tile to release 1.5's layout, signs off the tile and
# the macro, builds the macro's hand-off views, compares them with the
# released ones and runs the own checks. Every part runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_OUT = build/signoff
TILE_BUILD_TARGETS = finish gds abstract
TOP_BUILD_TARGETS = finish gds abstract
# The hand-off views come from the same layouts, named by the commit
SIGNOFF_RUN ?= signoff-$(shell git rev-parse --short HEAD)

# The 1.25 GHz grade (flow/grade.mk) builds and signs off beside the
# 1.125 GHz product, each on its own threads and with its own log
SIGNOFF_LOGS = build/logs
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: the 1.125 GHz product, log in $(SIGNOFF_LOGS)/product.log"
	@echo "signoff: the 1.25 GHz grade, log in $(SIGNOFF_LOGS)/grade.log"
	$(MAKE) --no-print-directory product-signoff > $(SIGNOFF_LOGS)/product.log 2>&1 & product=$$!; \
	$(MAKE) --no-print-directory grade-signoff > $(SIGNOFF_LOGS)/grade.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$product || { echo "signoff: the 1.125 GHz product failed"; status=1; }; \
	wait $$grade || { echo "signoff: the 1.25 GHz grade failed"; status=1; }; \
	grep -h "^SIGNOFF\|^targets:\|^manifest_compare: [PF]A\|^base_check: [PF]A" \
	  $(SIGNOFF_LOGS)/product.log $(SIGNOFF_LOGS)/grade.log || true; \
	exit $$status

# The SPEF headers of the hand-off carry fixed times, so that a rebuild
# repeats every digest. The macro's views carry the time of revision 2's
# first commit (0650a88). The tile's views keep release 1.3.1's time (commit
# 0a5254e), with which release 1.5 handed off the same tile.
MACRO_HANDOFF_TIME = 1798367483
PRODUCT_TILE_HANDOFF_TIME = 1798309802
product-signoff:
	$(MAKE) --no-print-directory signoff-build
	status=0; \
	$(MAKE) --no-print-directory tile-check || status=1; \
	$(MAKE) --no-print-directory signoff-runs || status=1; \
	$(MAKE) --no-print-directory handoff RUN=$(SIGNOFF_RUN) HANDOFF_TIME=$(MACRO_HANDOFF_TIME) \
	  HANDOFF_TILE_TIME=$(PRODUCT_TILE_HANDOFF_TIME) || status=1; \
	$(MAKE) --no-print-directory product-handoff-compare || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

signoff-build:
	$(TILE) $(TILE_BUILD_TARGETS)
	$(TOP) $(TOP_BUILD_TARGETS)

signoff-runs:
	status=0; \
	$(SIGNOFF) $(TILE_SIGNOFF) -j $(OWN_THREADS) --out $(SIGNOFF_OUT)/vsma_tile || status=1; \
	$(SIGNOFF) $(TOP_SIGNOFF) -j $(OWN_THREADS) --out $(SIGNOFF_OUT)/vsma || status=1; \
	exit $$status

# Every file of the hand-off must equal release 2.4's manifest. Without
# that manifest, every file but the abstract must equal release 2.3's, whose
# layouts release 2.4 keeps, and the abstract is listed without being judged.
PRODUCT_MANIFEST = releases/release_2_4_manifest.txt
PRODUCT_BASE_MANIFEST = releases/release_2_3_manifest.txt
HANDOFF_NEW_FILES = $(HANDOFF_TOP).lef
manifest_files = $(shell sed -n '/^\# file corner sha256$$/,$$p' $(1) | sed 1d | cut -d' ' -f1)
handoff_reference = $(if $(wildcard $(1)),HANDOFF_REFERENCE=$(1),HANDOFF_REFERENCE=$(2) \
  HANDOFF_EQUAL="$(filter-out $(HANDOFF_NEW_FILES),$(call manifest_files,$(2)))")
product-handoff-compare:
	$(MAKE) --no-print-directory handoff-compare \
	  $(call handoff_reference,$(PRODUCT_MANIFEST),$(PRODUCT_BASE_MANIFEST))

# Final views of each level, as its sign-off run leaves them. The own checks
# take the 1.125 GHz product's levels unless the grade's are named.
TILE_LEVEL ?= vsma_tile
TOP_LEVEL ?= vsma
TILE_LIMITS ?= signoff/vsma_tile.limits.toml
TOP_LIMITS ?= signoff/vsma.limits.toml
OWN_TILE_SIGNOFF ?= $(TILE_SIGNOFF)
OWN_TOP_SIGNOFF ?= $(TOP_SIGNOFF)
FUNC_SDC ?= constraints/vsma_func.sdc
# The grade keeps its at-speed file beside its func file
ATSPEED_SDC ?= $(dir $(FUNC_SDC))vsma_atspeed.sdc
OWN_SOURCE ?= .
OWN_MODEL_CONFIG ?= flow/vsma/config.mk
OWN_TILE_ABSTRACT ?= build/vsma_tile/abstract
TILE_FINAL = $(SIGNOFF_OUT)/$(TILE_LEVEL)
TOP_FINAL = $(SIGNOFF_OUT)/$(TOP_LEVEL)
TILE_NETLIST = $(TILE_FINAL)/layout/final.v
TOP_NETLIST = $(TOP_FINAL)/layout/final.v
TILE_DEF = $(TILE_FINAL)/layout/final.def
TOP_DEF = $(TOP_FINAL)/layout/final.def
TILE_PARASITICS = $(TILE_FINAL)/parasitics
TOP_PARASITICS = $(TOP_FINAL)/parasitics
TILE_COPIES = $(foreach index,0 1 2 3 4 5 6 7,u_tile_$(index))

# Run one check with its log, and keep its exit status for the target table
define own_check
@mkdir -p $(OWN_RESULTS)
@rm -f $(OWN_RESULTS)/$(1).status
@echo "own check $(1)"
@set +e; ( $(2) ) 2>&1 | tee $(OWN_RESULTS)/$(1).log; \
status=$${PIPESTATUS[0]}; \
echo $$status > $(OWN_RESULTS)/$(1).status; \
exit $$status
endef

# Every check, each mode at the slow and fast corners for timing and at
# every corner for the clocks
MODES = func shift capture atspeed
TIMING_CORNERS = SS FF
CLOCK_CORNERS = SS TT FF
OWN_CHECKS = \
  $(foreach mode,$(MODES),$(foreach corner,$(TIMING_CORNERS),own-flat_timing_$(mode)_$(corner))) \
  $(foreach mode,$(MODES),$(foreach corner,$(CLOCK_CORNERS),own-clock_tree_$(mode)_$(corner))) \
  own-reset_x_vsma_tile_rtl own-reset_x_vsma_tile_netlist own-reset_x_vsma_rtl own-reset_x_vsma_netlist \
  own-scan_shift_vsma_tile own-scan_shift_vsma_axi0 own-scan_shift_vsma_axi1 \
  own-scan_capture_vsma_tile own-scan_capture_vsma_axi0 own-scan_capture_vsma_axi1 \
  own-fault_grade_vsma_tile own-fault_grade_vsma own-transition_grade_vsma_tile own-transition_grade_vsma \
  own-ir_share own-slvt_share own-tile_utilization own-pin_report own-liberty_models \
  own-row_geometry own-row_timing own-row_function own-power_parts own-repair_buffers own-lef_compare \
  own-mbist_rtl own-mbist_netlist own-mbist_power

# Run them all, then gather the targets. The table fails for any check that
# failed or did not run.
# Three checks run at a time. The macro's fault grades, the views and the
# pattern simulations that read them form the longest chain, so it starts
# first, and each check waits for the ones whose files it reads.
OWN_JOBS = 3
OWN_FIRST = own-fault_grade_vsma own-transition_grade_vsma
own-checks:
	rm -rf $(OWN_RESULTS)
	-$(MAKE) --no-print-directory -k -j $(OWN_JOBS) --output-sync=target \
	  $(OWN_FIRST) $(filter-out $(OWN_FIRST),$(OWN_CHECKS))
	python3 scripts/targets.py --results $(OWN_RESULTS) --checks $(patsubst own-%,%,$(OWN_CHECKS))

own-transition_grade_vsma_tile: | own-fault_grade_vsma_tile
own-transition_grade_vsma: | own-fault_grade_vsma
own-test_views: | own-fault_grade_vsma own-transition_grade_vsma
own-pattern_parallel_vsma_tile_stuck_at: | own-fault_grade_vsma_tile
own-pattern_parallel_vsma_tile_transition: | own-transition_grade_vsma_tile
own-pattern_parallel_vsma_stuck_at: | own-fault_grade_vsma
own-pattern_parallel_vsma_transition: | own-transition_grade_vsma
own-pattern_serial_vsma_stuck_at own-pattern_serial_vsma_transition: | own-test_views

# The macro's Liberty models against its routed layout at each corner
own-liberty_models:
	$(call own_check,liberty_models,$(MAKE) --no-print-directory -f flow/common/flow.mk \
	  DESIGN_CONFIG=$(OWN_MODEL_CONFIG) model-check)

# Four copies in a row, from the hand-off views, and four RTL copies
own-row_geometry:
	$(call own_check,row_geometry,$(row_geometry))
own-row_timing:
	$(call own_check,row_timing,$(row_timing))
own-row_function:
	$(call own_check,row_function,$(OWN_LIMIT) $(call simulate,$(ROW_FILES) +seed=$(ROW_SEED),vsma_row_tb))

# Flat timing and clocks, one session for each mode and corner
mode_of = $(word 1,$(subst _, ,$(1)))
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),$(if $(filter atspeed,$(1)),$(ATSPEED_SDC),constraints/vsma_$(1).sdc))
corner_of = $(word 2,$(subst _, ,$(1)))
flat_settings = FLAT_THREADS=$(OWN_THREADS) FLAT_MODE=$(call mode_of,$(1)) FLAT_CORNER=$(call corner_of,$(1)) \
  FLAT_TOP=vsma FLAT_LIBS="$($(call corner_of,$(1))_LIBS) $(SRAM_LIBS)" \
  FLAT_TOP_NETLIST=$(TOP_NETLIST) FLAT_TOP_SPEF=$(TOP_PARASITICS)/$(call corner_of,$(1)).spef \
  FLAT_BLOCK_NETLIST=$(TILE_NETLIST) FLAT_BLOCK_SPEF=$(TILE_PARASITICS)/$(call corner_of,$(1)).spef \
  FLAT_BLOCK_INSTANCES="$(TILE_COPIES)" FLAT_SDC=$(call mode_sdc,$(call mode_of,$(1))) \
  FLAT_REPORTS=$(OWN)/flat
FLAT_OFFSET_LIMIT = 25
CLOCK_INSERTION_LIMIT = 595
CLOCK_SKEW_LIMIT = 100
own-flat_timing_%:
	$(call own_check,flat_timing_$*,$(call flat_settings,$*) FLAT_OFFSET_LIMIT=$(FLAT_OFFSET_LIMIT) \
	  $(OWN_LIMIT) $(call run_timing,scripts/flat_timing.tcl))
own-clock_tree_%:
	$(call own_check,clock_tree_$*,$(call flat_settings,$*) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
	  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(OWN_LIMIT) $(call run_timing,scripts/clock_tree.tcl))

# Kit cell models under the netlists' flavours, for the simulator
OWN_SIM = $(OWN)/sim
CELL_MODELS = $(OWN_SIM)/cells.v
$(CELL_MODELS): scripts/cell_models.py
	@mkdir -p $(OWN_SIM)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --flavours $(VT_TAGS) --output $@

# Control outputs after reset, on the RTL and on the final netlists
RTL_FILES = rtl/vsma_pkg.sv $(filter-out rtl/vsma_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The own checks of the RTL read the product's sources, which are the
# grade's copy for the grade
OWN_RTL_FILES := $(addprefix $(OWN_SOURCE)/,$(RTL_FILES))
own-reset_x_vsma_tile_rtl own-reset_x_vsma_rtl: RTL_FILES = $(OWN_RTL_FILES)
own-row_function: ROW_SOURCES = $(OWN_SOURCE)
SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
own-reset_x_vsma_tile_rtl: $(CELL_MODELS)
	$(call own_check,reset_x_vsma_tile_rtl,$(OWN_LIMIT) $(call simulate, \
	  +define+BLOCK_LEVEL $(CELL_MODELS) $(RTL_FILES) $(SRAM_MODELS) tests/reset_x_tb.sv,reset_x_tb))
own-reset_x_vsma_tile_netlist: $(CELL_MODELS)
	$(call own_check,reset_x_vsma_tile_netlist,$(OWN_LIMIT) $(call simulate_netlist, \
	  +define+BLOCK_LEVEL $(CELL_MODELS) $(TILE_NETLIST) tests/reset_x_tb.sv,reset_x_tb))
own-reset_x_vsma_rtl: $(CELL_MODELS)
	$(call own_check,reset_x_vsma_rtl,$(OWN_LIMIT) $(call simulate, \
	  $(CELL_MODELS) $(RTL_FILES) $(SRAM_MODELS) tests/reset_x_tb.sv,reset_x_tb))
own-reset_x_vsma_netlist: $(CELL_MODELS)
	$(call own_check,reset_x_vsma_netlist,$(OWN_LIMIT) $(call simulate_netlist, \
	  $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/reset_x_tb.sv,reset_x_tb))

# Scan shift through every chain of the final netlists: the trace gives each
# chain's length, and the simulation shifts a pattern through all of them.
# The macro's chains must be equal within 10%.
SCAN_BALANCE = 0.10
own-scan_shift_vsma_tile: $(CELL_MODELS)
	$(call own_check,scan_shift_vsma_tile,mkdir -p $(OWN_SIM)/vsma_tile && \
	  python3 scripts/scan_chains.py --top vsma_tile --netlist $(TILE_NETLIST) --liberty $(SS_LIBS) \
	    --header $(OWN_SIM)/vsma_tile/chains.svh && \
	  $(OWN_LIMIT) $(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_SIM)/vsma_tile \
	    $(CELL_MODELS) $(TILE_NETLIST) tests/scan_shift_tb.sv,scan_shift_tb))
own-scan_shift_vsma_axi%: $(CELL_MODELS)
	$(call own_check,scan_shift_vsma_axi$*,mkdir -p $(OWN_SIM)/vsma_axi$* && \
	  python3 scripts/scan_chains.py --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --liberty $(SS_LIBS) $(SRAM_LIBS) --balance $(SCAN_BALANCE) --header $(OWN_SIM)/vsma_axi$*/chains.svh && \
	  $(OWN_LIMIT) $(call simulate_netlist,+incdir+$(OWN_SIM)/vsma_axi$* +axi_level=$* \
	    $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/scan_shift_tb.sv,scan_shift_tb))

# Scan capture on the final netlists: the trace also lists every flop in
# chain order, and the simulation loads the chains, gives one capture edge
# in scan mode and checks what each flop took. The macro runs with axi_clk
# held at 0 and at 1, since scan_en falls at capture.
own-scan_capture_vsma_tile: $(CELL_MODELS)
	$(call own_check,scan_capture_vsma_tile,mkdir -p $(OWN_SIM)/capture_vsma_tile && \
	  python3 scripts/scan_chains.py --top vsma_tile --netlist $(TILE_NETLIST) --liberty $(SS_LIBS) \
	    --header $(OWN_SIM)/capture_vsma_tile/chains.svh --flops $(OWN_SIM)/capture_vsma_tile/flops.svh && \
	  $(OWN_LIMIT) $(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_SIM)/capture_vsma_tile \
	    $(CELL_MODELS) $(TILE_NETLIST) tests/scan_capture_tb.sv,scan_capture_tb))
own-scan_capture_vsma_axi%: $(CELL_MODELS)
	$(call own_check,scan_capture_vsma_axi$*,mkdir -p $(OWN_SIM)/capture_vsma_axi$* && \
	  python3 scripts/scan_chains.py --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --liberty $(SS_LIBS) $(SRAM_LIBS) --header $(OWN_SIM)/capture_vsma_axi$*/chains.svh \
	    --flops $(OWN_SIM)/capture_vsma_axi$*/flops.svh && \
	  $(OWN_LIMIT) $(call simulate_netlist,+incdir+$(OWN_SIM)/capture_vsma_axi$* +axi_level=$* \
	    $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/scan_capture_tb.sv,scan_capture_tb))

# Stuck-at fault grade of the final netlists in the capture frame, with
# SRAMs as black boxes and the tiles graded flat at the top. The macro is
# graded under the pin rules of the row: macro_id and ld_in_* unknown,
# ld_out_* never compared. The first tests are loaded into the capture
# bench, which must capture what the grade's own simulation gives. The
# macro compares one test only, because each takes about four minutes in
# the simulator. Each pattern's switching at the capture pulse is held to
# the sign-off workload's activity a cycle.
FAULT_ENGINE = $(OWN)/fault/fault_engine
FAULT_COVERAGE = 98
FAULT_TESTS_TILE = 4
FAULT_TESTS_TOP = 1
FAULT_PIN_RULES = --unknown-pins macro_id 'ld_in_*' --unobserved 'ld_out_*'
TILE_WORKLOAD = $(TILE_FINAL)/activity/activity.tcl
TOP_WORKLOAD = $(TOP_FINAL)/activity/activity.tcl
$(FAULT_ENGINE): scripts/fault_engine.cpp
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -pthread -o $@ $<
FAULT_SOLVER = kissat
FAULT_THREADS = 6
fault_grade = python3 scripts/fault_grade.py --engine $(FAULT_ENGINE) --threads $(FAULT_THREADS) \
  --solver $(FAULT_SOLVER) --target $(FAULT_COVERAGE)
own-fault_grade_vsma_tile: $(CELL_MODELS) $(FAULT_ENGINE)
	$(call own_check,fault_grade_vsma_tile,mkdir -p $(OWN_SIM)/fault_vsma_tile && \
	  python3 scripts/scan_chains.py --top vsma_tile --netlist $(TILE_NETLIST) --liberty $(SS_LIBS) \
	    --header $(OWN_SIM)/fault_vsma_tile/chains.svh --flops $(OWN_SIM)/fault_vsma_tile/flops.svh && \
	  $(OWN_LIMIT) $(fault_grade) --top vsma_tile --netlist $(TILE_NETLIST) --liberty $(SS_LIBS) \
	    --cross-check $(FAULT_TESTS_TILE) --work $(OWN)/fault/vsma_tile --workload $(TILE_WORKLOAD) \
	    --patterns-out $(OWN)/fault/vsma_tile/stuck_at.patterns \
	    --simulator '$(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_SIM)/fault_vsma_tile \
	    $(CELL_MODELS) $(TILE_NETLIST) tests/scan_capture_tb.sv,scan_capture_tb)')
own-fault_grade_vsma: $(CELL_MODELS) $(FAULT_ENGINE)
	$(call own_check,fault_grade_vsma,mkdir -p $(OWN_SIM)/fault_vsma && \
	  python3 scripts/scan_chains.py --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --liberty $(SS_LIBS) $(SRAM_LIBS) --header $(OWN_SIM)/fault_vsma/chains.svh \
	    --flops $(OWN_SIM)/fault_vsma/flops.svh && \
	  $(OWN_LIMIT) $(fault_grade) --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	    --liberty $(SS_LIBS) $(SRAM_LIBS) $(FAULT_PIN_RULES) --cross-check $(FAULT_TESTS_TOP) \
	    --work $(OWN)/fault/vsma --workload $(TOP_WORKLOAD) --block-workload $(TILE_WORKLOAD) \
	    --patterns-out $(OWN)/fault/vsma/stuck_at.patterns \
	    --simulator '$(call simulate_netlist,+incdir+$(OWN_SIM)/fault_vsma +axi_level=0 \
	    $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/scan_capture_tb.sv,scan_capture_tb)')

# Transition grade, launch on capture, in two copies of the capture frame.
# It reads the stuck-at grade of the same level, whose redundant faults are
# the only redundant transition faults. At the tile the inputs change at the
# launch and the outputs are observed, as the band registers around each
# tile do at speed; at the macro the inputs are held through both frames
# and no output is observed. The masked registers come from the atspeed
# timing of each product, and an empty list stands in until it exists.
TRANSITION_COVERAGE = 90
ATSPEED_PERIOD_PS = $(if $(filter vsma_1250,$(TOP_LEVEL)),800,889)
ATSPEED_MASKED_FILE = constraints/$(if $(filter vsma_1250,$(TOP_LEVEL)),1250/)vsma_atspeed_masked.txt
ATSPEED_MASKED = $(or $(wildcard $(ATSPEED_MASKED_FILE)),$(OWN)/fault/no_masked_registers.txt)
$(OWN)/fault/no_masked_registers.txt:
	@mkdir -p $(dir $@)
	echo "# no register is masked at speed" > $@
transition_grade = python3 scripts/fault_grade.py --engine $(FAULT_ENGINE) --threads $(FAULT_THREADS) \
  --solver $(FAULT_SOLVER) --fault-model transition --target $(TRANSITION_COVERAGE) --period-ps $(ATSPEED_PERIOD_PS) \
  --masked $(ATSPEED_MASKED)
own-transition_grade_vsma_tile: $(FAULT_ENGINE) $(OWN)/fault/no_masked_registers.txt
	$(call own_check,transition_grade_vsma_tile,$(OWN_LIMIT) $(transition_grade) --top vsma_tile --free-inputs \
	  --netlist $(TILE_NETLIST) --liberty $(SS_LIBS) --stuck-at $(OWN)/fault/vsma_tile \
	  --work $(OWN)/fault/vsma_tile/transition --workload $(TILE_WORKLOAD) \
	  --patterns-out $(OWN)/fault/vsma_tile/transition.patterns)
# The macro's transition grade proves tens of thousands of faults
# untestable one solver call each, so it has an hour and a half.
TRANSITION_LIMIT = timeout 5400
own-transition_grade_vsma: $(FAULT_ENGINE) $(OWN)/fault/no_masked_registers.txt
	$(call own_check,transition_grade_vsma,$(TRANSITION_LIMIT) $(transition_grade) --top vsma \
	  --netlist $(TOP_NETLIST) $(TILE_NETLIST) --liberty $(SS_LIBS) $(SRAM_LIBS) $(FAULT_PIN_RULES) \
	  --stuck-at $(OWN)/fault/vsma --work $(OWN)/fault/vsma/transition --workload $(TOP_WORKLOAD) \
	  --block-workload $(TILE_WORKLOAD) --patterns-out $(OWN)/fault/vsma/transition.patterns)

# Bad cases of the transition grade: a small tile whose inputs are held
# through both frames misses the target, a workload with no activity leaves
# no test under the power bound, and a missing workload stops the grade
TRANSITION_CASE = $(OWN_CASES)/transition_small
transition_case = $(transition_grade) --top vsma_tile --netlist tests/cases/fault_grade_small.v --liberty $(SS_LIBS)
transition-cases: $(FAULT_ENGINE) $(OWN)/fault/no_masked_registers.txt
	mkdir -p $(TRANSITION_CASE)
	$(fault_grade) --top vsma_tile --netlist tests/cases/fault_grade_small.v --liberty $(SS_LIBS) --target 0 \
	  --work $(TRANSITION_CASE)/stuck_at --workload tests/cases/transition_small_activity.tcl \
	  --simulator true > $(TRANSITION_CASE)/stuck_at.log 2>&1 || true
	scripts/expect_failure.sh transition_held_inputs "under the $(TRANSITION_COVERAGE)% target" \
	  $(transition_case) --stuck-at $(TRANSITION_CASE)/stuck_at --work $(TRANSITION_CASE)/held \
	    --workload tests/cases/transition_small_activity.tcl
	scripts/expect_failure.sh transition_idle_workload "over a power bound" \
	  $(transition_case) --free-inputs --stuck-at $(TRANSITION_CASE)/stuck_at --work $(TRANSITION_CASE)/idle \
	    --workload tests/cases/transition_idle_activity.tcl
	scripts/expect_failure.sh transition_no_workload "workload activity .* is missing" \
	  $(transition_case) --free-inputs --stuck-at $(TRANSITION_CASE)/stuck_at --work $(TRANSITION_CASE)/missing \
	    --workload $(TRANSITION_CASE)/no_activity.tcl

# IR drop of both levels together, from their sign-off reports
IR_DROP_LIMIT = 3
own-ir_share:
	$(call own_check,ir_share,python3 scripts/ir_share.py \
	  --level vsma_tile $(TILE_FINAL)/report.json $(TILE_LIMITS) \
	  --level vsma $(TOP_FINAL)/report.json $(TOP_LIMITS) --limit $(IR_DROP_LIMIT))

# SLVT share of each level and of the macro
SLVT_LIMIT = 25
own-slvt_share:
	$(call own_check,slvt_share,python3 scripts/slvt_share.py --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	  --limit $(SLVT_LIMIT))

# Tile utilization. The outline is sized for 62% at synthesis, and the band
# allows for what the tree and repair add.
TILE_UTILIZATION_BAND = --low 61 --high 64
own-tile_utilization:
	$(call own_check,tile_utilization,python3 scripts/tile_utilization.py --def $(TILE_DEF) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TILE_UTILIZATION_BAND))

# East and west load-bus pins
own-pin_report:
	$(call own_check,pin_report,python3 scripts/pin_report.py $(TOP_DEF))

# The macro's abstract in the hand-off against release 1.5's, which both
# products share: the outline and every pin must be the same
LEF_REFERENCE = releases/release_1_5_lef.txt
lef_compare = python3 scripts/lef_compare.py --macro $(HANDOFF_TOP) --reference $(LEF_REFERENCE)
own-lef_compare:
	$(call own_check,lef_compare,$(lef_compare) $(HANDOFF)/$(HANDOFF_TOP).lef)

# The released abstract written back as a LEF must pass, and with one pin
# moved it must fail
LEF_CASE = $(OWN_CASES)/lef_pin_moved
lef-compare-cases:
	python3 tests/cases/lef_pin_moved.py --summary $(LEF_REFERENCE) --output $(LEF_CASE)
	$(lef_compare) $(LEF_CASE)/same.lef
	scripts/expect_failure.sh lef_pin_moved "pin ld_out_data\[100\]: 1 of 1 shapes differ" \
	  $(lef_compare) $(LEF_CASE)/moved.lef

# The memory self-test's fault and clean runs on the RTL and on the final
# flat netlists, by flow/mbist.mk
own-mbist_rtl:
	$(call own_check,mbist_rtl,$(OWN_LIMIT) $(MAKE) --no-print-directory mbist-rtl MBIST=$(OWN)/mbist)
own-mbist_netlist: $(CELL_MODELS)
	$(call own_check,mbist_netlist,$(OWN_LIMIT) $(MAKE) --no-print-directory mbist-netlist MBIST=$(OWN)/mbist \
	  MBIST_NETLIST=$(TOP_NETLIST) MBIST_TILE_NETLIST=$(TILE_NETLIST))

# The macro's power at TT in the bench's self-test run must not exceed its
# power in the workload. Sign-off's power check measures both levels on that
# run, as it measures them on the workload in the sign-off runs, and the
# macro adds up as in own-power_parts. The run is given by its plusargs, so
# that it need not be one of the bench's listed runs at either level. The
# name of a listed run, such as test=mbist,seed=13, also serves.
MBIST_RUN ?= +test=mbist +seed=13
MBIST_POWER = $(OWN)/mbist_power
mbist_power_run = $(OWN_LIMIT) $(SIGNOFF) $(1) -j $(OWN_THREADS) --only power -D 'power_workload=$(MBIST_RUN)' --out $(2)
mbist_power = python3 scripts/mbist_power.py --run '$(MBIST_RUN)'
own-mbist_power:
	$(call own_check,mbist_power,rm -rf $(MBIST_POWER) && \
	  $(call mbist_power_run,$(OWN_TILE_SIGNOFF),$(MBIST_POWER)/$(TILE_LEVEL)) && \
	  $(call mbist_power_run,$(OWN_TOP_SIGNOFF),$(MBIST_POWER)/$(TOP_LEVEL)) && \
	  $(mbist_power) --workload $(TOP_FINAL) $(TILE_FINAL) \
	    --test $(MBIST_POWER)/$(TOP_LEVEL) $(MBIST_POWER)/$(TILE_LEVEL) --limits $(TOP_LIMITS))

# A self-test over the workload's power must fail, and so must one measured
# on another run
MBIST_POWER_CASE = $(OWN_CASES)/mbist_power
mbist_power_case = $(mbist_power) --workload $(MBIST_POWER_CASE)/$(1)/workload/vsma \
  $(MBIST_POWER_CASE)/$(1)/workload/vsma_tile --test $(MBIST_POWER_CASE)/$(1)/test/vsma \
  $(MBIST_POWER_CASE)/$(1)/test/vsma_tile --limits $(MBIST_POWER_CASE)/limits.toml
mbist-power-cases:
	python3 tests/cases/mbist_power_runs.py --run '$(MBIST_RUN)' --output $(MBIST_POWER_CASE)
	$(call mbist_power_case,within)
	scripts/expect_failure.sh mbist_power_over "over the workload's" $(call mbist_power_case,over)
	scripts/expect_failure.sh mbist_power_wrong_run "not $(MBIST_RUN)" $(call mbist_power_case,wrong_run)

# Bad inputs that each own check must refuse, with the reason it must give
OWN_CASES = build/tests
FLAT_CASE = $(OWN_CASES)/flat_skewed
flat_case_settings = FLAT_THREADS=$(OWN_THREADS) FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=skew_top \
  FLAT_LIBS="$(SS_LIBS)" FLAT_TOP_NETLIST=$(FLAT_CASE)/top.v FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef \
  FLAT_BLOCK_NETLIST=$(FLAT_CASE)/block.v FLAT_BLOCK_SPEF=$(FLAT_CASE)/block.spef FLAT_BLOCK_INSTANCES=u_block_0 \
  FLAT_REPORTS=$(FLAT_CASE)/reports FLAT_OFFSET_LIMIT=$(FLAT_OFFSET_LIMIT) \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT)
own-checks-cases: $(CELL_MODELS) $(FAULT_ENGINE)
	$(TOP) model-check-case
	python3 tests/cases/flat_skewed.py $(FLAT_CASE)
	scripts/expect_failure.sh flat_skewed "register pairs clocked over" \
	  env $(flat_case_settings) FLAT_SDC=$(FLAT_CASE)/case.sdc $(call run_timing,scripts/flat_timing.tcl)
	scripts/expect_failure.sh clock_insertion "clk insertion" \
	  env $(flat_case_settings) FLAT_SDC=$(FLAT_CASE)/case.sdc $(call run_timing,scripts/clock_tree.tcl)
	scripts/expect_failure.sh clock_slew "over their slew limit" \
	  env $(flat_case_settings) FLAT_SDC=$(FLAT_CASE)/slew.sdc $(call run_timing,scripts/clock_tree.tcl)
	scripts/expect_failure.sh reset_x_unreset "out_valid unknown" \
	  $(call simulate,+define+BLOCK_LEVEL $(CELL_MODELS) rtl/vsma_pkg.sv tests/cases/reset_x_unreset.sv \
	    tests/reset_x_tb.sv,reset_x_tb)
	mkdir -p $(OWN_CASES)/scan_stuck_flop
	python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/scan_stuck_flop.v --liberty $(SS_LIBS) \
	  --header $(OWN_CASES)/scan_stuck_flop/chains.svh
	scripts/expect_failure.sh scan_stuck_flop "do not shift their length" \
	  $(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_CASES)/scan_stuck_flop $(CELL_MODELS) \
	    tests/cases/scan_stuck_flop.v tests/scan_shift_tb.sv,scan_shift_tb)
	mkdir -p $(OWN_CASES)/scan_off_chain
	scripts/expect_failure.sh scan_off_chain "are on no scan chain, such as stray_flop" \
	  python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/scan_off_chain.v --liberty $(SS_LIBS) \
	    --header $(OWN_CASES)/scan_off_chain/chains.svh
	mkdir -p $(OWN_CASES)/scan_capture_tied_enable
	python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/scan_capture_tied_enable.v \
	  --liberty $(SS_LIBS) --header $(OWN_CASES)/scan_capture_tied_enable/chains.svh \
	  --flops $(OWN_CASES)/scan_capture_tied_enable/flops.svh
	scripts/expect_failure.sh scan_capture_tied_enable "flops captured a wrong value" \
	  $(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_CASES)/scan_capture_tied_enable $(CELL_MODELS) \
	    tests/cases/scan_capture_tied_enable.v tests/scan_capture_tb.sv,scan_capture_tb)
	mkdir -p $(OWN_CASES)/fault_wrong_model
	python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/fault_grade_small.v --liberty $(SS_LIBS) \
	  --header $(OWN_CASES)/fault_wrong_model/chains.svh --flops $(OWN_CASES)/fault_wrong_model/flops.svh
	scripts/expect_failure.sh fault_wrong_model "differ from the fault grade" \
	  $(fault_grade) --top vsma_tile --netlist tests/cases/fault_grade_small.v --cross-check $(FAULT_TESTS_TILE) \
	    --liberty $(SS_LIBS) tests/cases/fault_grade_wrong_and.lib --work $(OWN_CASES)/fault_wrong_model \
	    --simulator '$(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_CASES)/fault_wrong_model \
	    $(CELL_MODELS) tests/cases/fault_grade_small.v tests/scan_capture_tb.sv,scan_capture_tb)'
	mkdir -p $(OWN_CASES)/fault_memory_shadow
	python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/fault_grade_shadow.v \
	  --liberty $(SS_LIBS) $(SRAM_LIBS) --header $(OWN_CASES)/fault_memory_shadow/chains.svh \
	  --flops $(OWN_CASES)/fault_memory_shadow/flops.svh
	scripts/expect_failure.sh fault_memory_shadow "under the $(FAULT_COVERAGE)% target" \
	  $(fault_grade) --top vsma_tile --netlist tests/cases/fault_grade_shadow.v --cross-check $(FAULT_TESTS_TILE) \
	    --liberty $(SS_LIBS) $(SRAM_LIBS) --work $(OWN_CASES)/fault_memory_shadow \
	    --simulator '$(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_CASES)/fault_memory_shadow \
	    $(CELL_MODELS) tests/cases/fault_grade_shadow.v $(SRAM_MODELS) tests/scan_capture_tb.sv,scan_capture_tb)'
	mkdir -p $(OWN_CASES)/fault_spare_loaded
	python3 scripts/scan_chains.py --top vsma_tile --netlist tests/cases/fault_grade_spare_loaded.v \
	  --liberty $(SS_LIBS) --header $(OWN_CASES)/fault_spare_loaded/chains.svh \
	  --flops $(OWN_CASES)/fault_spare_loaded/flops.svh
	scripts/expect_failure.sh fault_spare_loaded "spare flops loaded by the scan chains" \
	  $(fault_grade) --top vsma_tile --netlist tests/cases/fault_grade_spare_loaded.v --cross-check $(FAULT_TESTS_TILE) \
	    --liberty $(SS_LIBS) --work $(OWN_CASES)/fault_spare_loaded \
	    --simulator '$(call simulate_netlist,+define+BLOCK_LEVEL +incdir+$(OWN_CASES)/fault_spare_loaded \
	    $(CELL_MODELS) tests/cases/fault_grade_spare_loaded.v tests/scan_capture_tb.sv,scan_capture_tb)'
	scripts/expect_failure.sh ir_over "in all levels together" \
	  python3 scripts/ir_share.py --level vsma_tile tests/cases/ir_over_tile.json signoff/vsma_tile.limits.toml \
	    --level vsma tests/cases/ir_over_top.json signoff/vsma.limits.toml --limit $(IR_DROP_LIMIT)
	scripts/expect_failure.sh slvt_heavy "SLVT: slvt_heavy_block" \
	  python3 scripts/slvt_share.py --top slvt_heavy_top --netlist tests/cases/slvt_heavy.v --limit $(SLVT_LIMIT)
	scripts/expect_failure.sh utilization_dense "utilization, target" \
	  python3 scripts/tile_utilization.py --def tests/cases/utilization_dense.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    $(TILE_UTILIZATION_BAND)
	scripts/expect_failure.sh targets_failed "failed or did not run" \
	  python3 scripts/targets.py --results tests/cases/targets_failed
	scripts/expect_failure.sh targets_orphan "ir_shares measure no target" \
	  python3 scripts/targets.py --results tests/cases/targets_failed --checks ir_share ir_shares
	scripts/expect_failure.sh repair_buffers_over "over the 100 target" $(repair_buffers) --limit 100
	scripts/expect_failure.sh power_over "over the 1 mW target" \
	  $(power_parts) --tile $(POWER_TILE) --macro $(POWER_TOP) \
	    --liberty $(POWER_LIBS) $(OWN_TILE_ABSTRACT)/vsma_tile_TT.lib --limit 1
	$(MAKE) --no-print-directory row-cases handoff-cases transition-cases lef-compare-cases mbist-power-cases \
	  mbist-cases
	@echo "own checks: every case failed as expected"

# Power by part of the macro and by unit of the tile, from the power check
# of each level's sign-off run, with the SRAMs' clock pins and enables
POWER_TILE ?= $(TILE_FINAL)
POWER_TOP ?= $(TOP_FINAL)
POWER_LIBS = $(TT_LIBS) $(SRAM_LIBS)
power_parts = python3 scripts/power_parts.py --limits $(TOP_LIMITS)
power-parts:
	$(power_parts) --tile $(POWER_TILE) --macro $(POWER_TOP) \
	  --liberty $(POWER_LIBS) $(OWN_TILE_ABSTRACT)/vsma_tile_TT.lib

# Repair buffers at the top, with its port buffers, against the own target
REPAIR_BUFFER_LIMIT = 6000
repair_buffers = python3 scripts/repair_buffers.py --top vsma --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
  --def $(TOP_DEF) --liberty $(SS_LIBS) $(SRAM_LIBS)
own-repair_buffers:
	$(call own_check,repair_buffers,$(repair_buffers) --limit $(REPAIR_BUFFER_LIMIT))

# The macro's power at the TT workload, by part, against the own target:
# 125 mW at 1.125 GHz, and the same energy per cycle at the grade's clock
POWER_LIMIT ?= 125
own-power_parts:
	$(call own_check,power_parts,$(power_parts) --tile $(POWER_TILE) --macro $(POWER_TOP) \
	  --liberty $(POWER_LIBS) $(OWN_TILE_ABSTRACT)/vsma_tile_TT.lib --limit $(POWER_LIMIT))

# A tile flop that no unit names must stop the count
POWER_CASE = tests/cases/power_unplaced
power-parts-case:
	scripts/expect_failure.sh power_unplaced "belongs to no unit" \
	  $(power_parts) --tile $(POWER_CASE)/tile --macro $(POWER_CASE)/macro \
	    --liberty $(POWER_LIBS) $(POWER_CASE)/vsma_tile.lib

