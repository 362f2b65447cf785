# Pattern simulation of the fault grade's sets on the final netlists

include tools/pattern_sim.mk

.PHONY: pattern-cases

PATTERN_SIM = $(OWN)/pattern_sim
PATTERN_FILES_TILE = $(OWN)/fault/vsma_tile
PATTERN_FILES_TOP = $(OWN)/fault/vsma
PATTERN_VECTORS ?= $(VIEWS_WORK)
PATTERN_INCLUDES = +incdir+tests

# The parallel bench loads the flops through its own copy of the cell
# models, with no force, so a process keeps its pace over a whole set. A
# first small slice builds the bench into the cache, then the rest of the
# set runs in one slice a process, three at a time, since a macro process
# takes about 3.5 GB, and both products run side by side with two checks
# each at a time.
PATTERN_CELLS = $(OWN_SIM)/pattern_cells.v
$(PATTERN_CELLS): $(CELL_MODELS) scripts/pattern_cells.py
	python3 scripts/pattern_cells.py --cells $(CELL_MODELS) --output $@

PATTERN_SLICE = 20
PATTERN_JOBS = 3
pattern_slices = python3 scripts/pattern_slices.py --jobs $(PATTERN_JOBS)

# Chains and flops of each level, in the folder $(1)
pattern_tile_chains = mkdir -p $(1) && python3 scripts/scan_chains.py --top vsma_tile --netlist $(TILE_NETLIST) \
  --liberty $(SS_LIBS) --header $(1)/chains.svh --flops $(1)/flops.svh
pattern_top_chains = mkdir -p $(1) && python3 scripts/scan_chains.py --top vsma --netlist $(TOP_NETLIST) \
  $(TILE_NETLIST) --liberty $(SS_LIBS) $(SRAM_LIBS) --header $(1)/chains.svh --flops $(1)/flops.svh

# Parallel load of every pattern of each set, at the tile and at the macro
own-pattern_parallel_vsma_tile_%: $(PATTERN_CELLS)
	$(call own_check,pattern_parallel_vsma_tile_$*,$(call pattern_tile_chains,$(PATTERN_SIM)/parallel_vsma_tile_$*) && \
	  $(OWN_LIMIT) $(pattern_slices) --first-slice $(PATTERN_SLICE) --patterns $(PATTERN_FILES_TILE)/$*.patterns \
	    --logs $(PATTERN_SIM)/parallel_vsma_tile_$*/slices \
	    --simulator '$(call simulate_netlist_cached,+define+BLOCK_LEVEL $(PATTERN_INCLUDES) \
	    +incdir+$(PATTERN_SIM)/parallel_vsma_tile_$* $(PATTERN_CELLS) $(TILE_NETLIST) tests/pattern_parallel_tb.sv, \
	    pattern_parallel_tb,$(PATTERN_SIM)/parallel_vsma_tile_$*/cache)')
own-pattern_parallel_vsma_%: $(PATTERN_CELLS)
	$(call own_check,pattern_parallel_vsma_$*,$(call pattern_top_chains,$(PATTERN_SIM)/parallel_vsma_$*) && \
	  $(OWN_LIMIT) $(pattern_slices) --first-slice $(PATTERN_SLICE) --patterns $(PATTERN_FILES_TOP)/$*.patterns \
	    --logs $(PATTERN_SIM)/parallel_vsma_$*/slices \
	    --simulator '$(call simulate_netlist_cached,$(PATTERN_INCLUDES) +incdir+$(PATTERN_SIM)/parallel_vsma_$* \
	    $(PATTERN_CELLS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/pattern_parallel_tb.sv, \
	    pattern_parallel_tb,$(PATTERN_SIM)/parallel_vsma_$*/cache)')

# Serial application of the vectors at the pins: a chain flush and the
# first patterns of each set, read back from the test views' STIL. The
# stuck-at set runs with macro_id at 0 and the transition set at 3, so that
# both ends of the strap range are applied.
SERIAL_STRAP_stuck_at = 0
SERIAL_STRAP_transition = 3
own-pattern_serial_vsma_%: $(CELL_MODELS)
	$(call own_check,pattern_serial_vsma_$*,$(call pattern_top_chains,$(PATTERN_SIM)/serial_vsma_$*) && \
	  $(OWN_LIMIT) $(call simulate_netlist,$(PATTERN_INCLUDES) +incdir+$(PATTERN_SIM)/serial_vsma_$* \
	    $(CELL_MODELS) $(TOP_NETLIST) $(TILE_NETLIST) $(SRAM_MODELS) tests/pattern_serial_tb.sv, \
	    pattern_serial_tb) +vectors=$(PATTERN_VECTORS)/vsma_$*_id$(SERIAL_STRAP_$*).vectors)

# The memory self-test through its STIL at the pins, with both clocks at
# their functional periods, on the final flat netlist and the bench's SRAM
# models. The netlists and the models can be named, so that the same run
# takes another netlist, the RTL or a faulty model.
PATTERN_MBIST_NETLISTS ?= $(TOP_NETLIST) $(TILE_NETLIST)
PATTERN_MBIST_MEMORIES ?= $(SRAM_MODELS)
PATTERN_MBIST_VECTORS ?= $(PATTERN_VECTORS)/vsma_mbist.vectors
pattern_mbist = $(call simulate_netlist,+define+PINS_ONLY $(PATTERN_INCLUDES) $(CELL_MODELS) $(1) $(2) \
  tests/pattern_serial_tb.sv,pattern_serial_tb) +vectors=$(strip $(3))
own-pattern_mbist_vsma: $(CELL_MODELS)
	$(call own_check,pattern_mbist_vsma,$(OWN_LIMIT) \
	  $(call pattern_mbist,$(PATTERN_MBIST_NETLISTS),$(PATTERN_MBIST_MEMORIES),$(PATTERN_MBIST_VECTORS)))
own-pattern_mbist_vsma: | own-test_views

# The same with one cell of every 256 x 128 SRAM stuck, which must fail
# with FAIL bit 0 set in MBIST_STATUS (s_axi_rdata[4])
PATTERN_MBIST_CASES = $(OWN_CASES)/pattern_mbist
PATTERN_MBIST_STUCK_WIDE = python3 scripts/pattern_faulty_memory.py --model tb/models/fakeram_256x128.sv \
  --address 200 --bit 77 --value 1 --output $(PATTERN_MBIST_CASES)/fakeram_256x128_stuck.sv
PATTERN_MBIST_STUCK_NARROW = python3 scripts/pattern_faulty_memory.py --model tb/models/fakeram7_256x32.sv \
  --address 3 --bit 30 --value 0 --output $(PATTERN_MBIST_CASES)/fakeram7_256x32_stuck.sv
.PHONY: pattern-mbist-case
pattern-mbist-case: $(CELL_MODELS)
	mkdir -p $(PATTERN_MBIST_CASES)
	$(PATTERN_MBIST_STUCK_WIDE)
	scripts/expect_failure.sh pattern_mbist_netlist_stuck "s_axi_rdata\[4\] is 1, expected L" \
	  $(call pattern_mbist,$(PATTERN_MBIST_NETLISTS),$(PATTERN_MBIST_CASES)/fakeram_256x128_stuck.sv \
	    tb/models/fakeram7_256x32.sv,$(PATTERN_MBIST_VECTORS))
own-checks-cases: pattern-mbist-case

# The memory self-test's STIL of the macro's synthesized ports, on the RTL
# with the SRAM models $(1)
pattern_mbist_rtl = $(call pattern_mbist,$(RTL_FILES),$(1),$(PATTERN_MBIST_CASES)/mbist.vectors)

PATTERN_SETS = stuck_at transition
OWN_CHECKS += $(foreach set,$(PATTERN_SETS),own-pattern_parallel_vsma_tile_$(set) own-pattern_parallel_vsma_$(set) \
  own-pattern_serial_vsma_$(set)) own-pattern_mbist_vsma own-transition_repeat_vsma

# The macro's transition grade a second time, in a folder of its own and
# from a copy of the same stuck-at grade's classes, by the same recipe as the
# first. Its pattern file is then compared with the first run's, and the
# check fails when they differ or either is missing or cut short.
TRANSITION_REPEAT = $(OWN)/transition_repeat
TRANSITION_FIRST = $(OWN)/fault/vsma
.PHONY: transition-repeat
transition-repeat:
	@for file in faults.txt transition.patterns; do \
	  test -f $(TRANSITION_FIRST)/$$file || \
	    { echo "transition-repeat: $(TRANSITION_FIRST)/$$file is missing"; exit 1; }; \
	done
	rm -rf $(TRANSITION_REPEAT)
	mkdir -p $(TRANSITION_REPEAT)/fault/vsma
	cp $(TRANSITION_FIRST)/faults.txt $(TRANSITION_REPEAT)/fault/vsma/
	$(MAKE) --no-print-directory -o own-fault_grade_vsma own-transition_grade_vsma OWN=$(TRANSITION_REPEAT)
	python3 scripts/pattern_compare.py $(TRANSITION_FIRST)/transition.patterns \
	  $(TRANSITION_REPEAT)/fault/vsma/transition.patterns
own-transition_repeat_vsma:
	$(call own_check,transition_repeat_vsma,$(MAKE) --no-print-directory transition-repeat)
own-transition_repeat_vsma: | own-transition_grade_vsma

# Bad inputs for both benches on the small tile netlist: its patterns come
# from a model of its gates, and each bench must pass them, then refuse a
# flipped bit, a missing or cut-short file and a netlist with one fault. The
# parallel bench must also refuse a wrong launch_input value, and the serial
# bench an input that changes at the launch pulse in the STIL of the small
# netlist's views. The slice runner's cases start with a first slice of two
# patterns, so that the file is split as in a whole set. The memory
# self-test's STIL must pass on the RTL and fail with one stuck cell in
# either SRAM model, and the reader must refuse it with a wrong vector count.
PATTERN_CASES = $(OWN_CASES)/pattern_small
PATTERN_SMALL = tests/cases/fault_grade_small.v
pattern_small_parallel = $(call simulate_netlist,+define+BLOCK_LEVEL $(PATTERN_INCLUDES) +incdir+$(PATTERN_CASES) \
  $(PATTERN_CELLS) $(1) tests/pattern_parallel_tb.sv,pattern_parallel_tb) +patterns=$(PATTERN_CASES)/$(2)
pattern_small_serial = $(call simulate_netlist,+define+BLOCK_LEVEL $(PATTERN_INCLUDES) +incdir+$(PATTERN_CASES) \
  $(CELL_MODELS) $(1) tests/pattern_serial_tb.sv,pattern_serial_tb) +vectors=$(PATTERN_CASES)/$(2)

# The small netlist's views from the same patterns, and the transition
# set's vectors read back from its STIL
pattern_small_views = python3 scripts/test_views.py --top vsma_tile --netlist $(PATTERN_SMALL) \
  --chains $(PATTERN_CASES)/chains.txt --stuck-at $(PATTERN_CASES)/stuck_at.patterns \
  --transition $(PATTERN_CASES)/transition.patterns --level vsma_tile --period 889 --output $(PATTERN_CASES)/$(1) && \
  $(views_case_stil) --stil $(PATTERN_CASES)/$(1)/vsma_tile_transition.stil --output $(PATTERN_CASES)/$(1).vectors
own-checks-cases: pattern-cases
pattern-cases: $(CELL_MODELS) $(PATTERN_CELLS)
	python3 tests/cases/pattern_small.py $(PATTERN_CASES)
	python3 scripts/scan_chains.py --top vsma_tile --netlist $(PATTERN_SMALL) --liberty $(SS_LIBS) \
	  --header $(PATTERN_CASES)/chains.svh --flops $(PATTERN_CASES)/flops.svh --description $(PATTERN_CASES)/chains.txt
	python3 scripts/pattern_fault.py --netlist $(PATTERN_SMALL) --output $(PATTERN_CASES)/wrong_cell.v \
	  --instance b2_and --cell OR2x2_ASAP7_75t_L
	python3 scripts/pattern_fault.py --netlist $(PATTERN_SMALL) --output $(PATTERN_CASES)/tied_pin.v \
	  --instance a1_and --pin B --tie 1
	$(call pattern_small_parallel,$(PATTERN_SMALL),stuck_at.patterns)
	$(call pattern_small_parallel,$(PATTERN_SMALL),transition.patterns)
	$(call pattern_small_parallel,$(PATTERN_SMALL),launch.patterns)
	$(call pattern_small_serial,$(PATTERN_SMALL),stuck_at.vectors)
	$(call pattern_small_serial,$(PATTERN_SMALL),transition.vectors)
	$(call pattern_small_views,views)
	$(call pattern_small_serial,$(PATTERN_SMALL),views.vectors)
	python3 tests/cases/stil_launch_change.py --views $(PATTERN_CASES)/views --top vsma_tile \
	  --output $(PATTERN_CASES)/launch_change
	$(views_case_stil) --stil $(PATTERN_CASES)/launch_change/vsma_tile_transition.stil \
	  --output $(PATTERN_CASES)/launch_change.vectors
	scripts/expect_failure.sh pattern_parallel_flipped "1 of 204 bits compared differ from the patterns" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),flipped.patterns)
	scripts/expect_failure.sh pattern_parallel_missing "cannot open" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),missing.patterns)
	scripts/expect_failure.sh pattern_parallel_short "is cut short after 12 patterns" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),short.patterns)
	scripts/expect_failure.sh pattern_parallel_fewer "holds 12 patterns, its total line gives 13" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),fewer.patterns)
	scripts/expect_failure.sh pattern_parallel_flop_count "the netlist's chains hold 8" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),flop_count.patterns)
	scripts/expect_failure.sh pattern_parallel_wrong_cell "differ from the patterns" \
	  $(call pattern_small_parallel,$(PATTERN_CASES)/wrong_cell.v,stuck_at.patterns)
	scripts/expect_failure.sh pattern_parallel_tied_pin "differ from the patterns" \
	  $(call pattern_small_parallel,$(PATTERN_CASES)/tied_pin.v,transition.patterns)
	scripts/expect_failure.sh pattern_parallel_launch_wrong "1 of 192 bits compared differ from the patterns" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),launch_wrong.patterns)
	scripts/expect_failure.sh pattern_parallel_launch_unreadable "is no value for in_first" \
	  $(call pattern_small_parallel,$(PATTERN_SMALL),launch_unreadable.patterns)
	scripts/expect_failure.sh pattern_serial_flipped "1 of 220 outputs compared differ from the vectors" \
	  $(call pattern_small_serial,$(PATTERN_SMALL),flipped.vectors)
	scripts/expect_failure.sh pattern_serial_missing "cannot open" \
	  $(call pattern_small_serial,$(PATTERN_SMALL),missing.vectors)
	scripts/expect_failure.sh pattern_serial_short "no end line" \
	  $(call pattern_small_serial,$(PATTERN_SMALL),short.vectors)
	scripts/expect_failure.sh pattern_serial_miscounted "its end line gives" \
	  $(call pattern_small_serial,$(PATTERN_SMALL),miscounted.vectors)
	scripts/expect_failure.sh pattern_serial_wrong_cell "differ from the vectors" \
	  $(call pattern_small_serial,$(PATTERN_CASES)/wrong_cell.v,stuck_at.vectors)
	scripts/expect_failure.sh pattern_serial_tied_pin "differ from the vectors" \
	  $(call pattern_small_serial,$(PATTERN_CASES)/tied_pin.v,transition.vectors)
	scripts/expect_failure.sh pattern_serial_launch_change "an input changes between the vector before the launch" \
	  $(call pattern_small_serial,$(PATTERN_SMALL),launch_change.vectors)
	scripts/expect_failure.sh pattern_slices_flipped "slice from 2:" \
	  $(pattern_slices) --first-slice 2 --patterns $(PATTERN_CASES)/flipped.patterns --logs $(PATTERN_CASES)/slices \
	    --simulator '$(call simulate_netlist_cached,+define+BLOCK_LEVEL $(PATTERN_INCLUDES) +incdir+$(PATTERN_CASES) \
	    $(PATTERN_CELLS) $(PATTERN_SMALL) tests/pattern_parallel_tb.sv,pattern_parallel_tb,$(PATTERN_CASES)/cache)'
	scripts/expect_failure.sh pattern_slices_short "is cut short after 12 patterns" \
	  $(pattern_slices) --first-slice 2 --patterns $(PATTERN_CASES)/short.patterns --logs $(PATTERN_CASES)/slices_short \
	    --simulator '$(call simulate_netlist_cached,+define+BLOCK_LEVEL $(PATTERN_INCLUDES) +incdir+$(PATTERN_CASES) \
	    $(PATTERN_CELLS) $(PATTERN_SMALL) tests/pattern_parallel_tb.sv,pattern_parallel_tb,$(PATTERN_CASES)/cache)'
	python3 scripts/pattern_compare.py $(PATTERN_CASES)/transition.patterns $(PATTERN_CASES)/transition.patterns
	scripts/expect_failure.sh pattern_compare_flipped \
	  "first at line 66 (pattern 3, a capture line), 1 of 199 lines differ" \
	  python3 scripts/pattern_compare.py $(PATTERN_CASES)/stuck_at.patterns $(PATTERN_CASES)/flipped.patterns
	scripts/expect_failure.sh pattern_compare_missing "missing.patterns is missing" \
	  python3 scripts/pattern_compare.py $(PATTERN_CASES)/transition.patterns $(PATTERN_CASES)/missing.patterns
	scripts/expect_failure.sh pattern_compare_short "short.patterns ends without its total line" \
	  python3 scripts/pattern_compare.py $(PATTERN_CASES)/stuck_at.patterns $(PATTERN_CASES)/short.patterns
	$(TOP) synth
	mkdir -p $(PATTERN_MBIST_CASES)
	python3 scripts/pattern_mbist.py --netlist build/vsma/synth.v --period 889 \
	  --output $(PATTERN_MBIST_CASES)/mbist.stil
	python3 scripts/stil_vectors.py --stil $(PATTERN_MBIST_CASES)/mbist.stil \
	  --output $(PATTERN_MBIST_CASES)/mbist.vectors
	sed 's/vectors \([0-9]*\) \*}/vectors 1\1 *}/' $(PATTERN_MBIST_CASES)/mbist.stil \
	  > $(PATTERN_MBIST_CASES)/mbist_miscounted.stil
	scripts/expect_failure.sh stil_mbist_miscounted "vectors, its header gives 1" \
	  python3 scripts/stil_vectors.py --stil $(PATTERN_MBIST_CASES)/mbist_miscounted.stil \
	    --output $(PATTERN_MBIST_CASES)/mbist_miscounted.vectors
	$(PATTERN_MBIST_STUCK_WIDE)
	$(PATTERN_MBIST_STUCK_NARROW)
	$(call pattern_mbist_rtl,$(SRAM_MODELS))
	scripts/expect_failure.sh pattern_mbist_stuck_wide "s_axi_rdata\[4\] is 1, expected L" \
	  $(call pattern_mbist_rtl,$(PATTERN_MBIST_CASES)/fakeram_256x128_stuck.sv tb/models/fakeram7_256x32.sv)
	scripts/expect_failure.sh pattern_mbist_stuck_narrow "s_axi_rdata\[12\] is 1, expected L" \
	  $(call pattern_mbist_rtl,tb/models/fakeram_256x128.sv $(PATTERN_MBIST_CASES)/fakeram7_256x32_stuck.sv)
	@echo "pattern cases: every bad input failed as expected"
