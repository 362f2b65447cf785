# Memory self-test runs

# Take the simulator's commands from tools/ when this file is run on its own
ifndef simulate
include tools/own_checks.mk
endif

.PHONY: mbist-rtl mbist-netlist mbist-cases

MBIST = build/mbist
MBIST_JOBS ?= 4
MBIST_THREADS ?= 1
MBIST_PERIOD_NS ?= 0.889

# Seeds 1 to 5 give each SRAM each of the five fault classes once, and the
# mbist run adds the clean tests with load traffic, refusals and resets
MBIST_SEEDS = 1 2 3 4 5
MBIST_PAIRS = 45
MBIST_RUNS = $(foreach seed,$(MBIST_SEEDS),faults_seed$(seed)) mbist_seed13

# The product's final netlists
MBIST_NETLIST ?= build/signoff/vsma/layout/final.v
MBIST_TILE_NETLIST ?= build/signoff/vsma_tile/layout/final.v

MBIST_MODELS = $(sort $(wildcard tb/models/*.sv rtl/cells/*.sv))
MBIST_SRAM_MODELS = tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv
MBIST_RTL = rtl/vsma_pkg.sv $(filter-out rtl/vsma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MBIST_BENCH = tb/vsma_tb_pkg.sv tb/vsma_tb.sv
MBIST_RTL_FILES = --timescale 1ns/1ps $(MBIST_MODELS) $(MBIST_RTL) $(MBIST_BENCH)
MBIST_NETLIST_FILES = --timescale 1ns/1ps $(CELL_MODELS) $(MBIST_NETLIST) $(MBIST_TILE_NETLIST) $(MBIST_SRAM_MODELS) $(MBIST_BENCH)

# plusargs of a run named faults_seedN or mbist_seedN
mbist_plusargs = +test=$(if $(filter faults_%,$(1)),mbist_faults,mbist) +seed=$(lastword $(subst _seed, ,$(1))) \
  +period_ns=$(MBIST_PERIOD_NS)

# Check that every run passed and that the fault runs covered every pair
define mbist_summary
@for run in $(MBIST_RUNS); do \
  tail -n 1 $(1)/$$run.log | grep -qx "BENCH PASS" || { echo "mbist: $$run did not end with BENCH PASS"; exit 1; }; \
done
@pairs=$$(sed -En 's/^mbist faults: (SRAM [0-9]+) [^,]*, ([a-z ]+):.*/\1 \2/p' $(1)/faults_seed*.log | sort -u | wc -l); \
echo "mbist: $(words $(MBIST_RUNS)) runs passed, $$pairs pairs of SRAM and fault class tested"; \
[ $$pairs = $(MBIST_PAIRS) ] || { echo "mbist: $$pairs pairs of SRAM and fault class tested, not $(MBIST_PAIRS)"; exit 1; }
endef

# The fault runs and the mbist run on the RTL, MBIST_JOBS at a time
mbist-rtl:
	rm -rf $(MBIST)/rtl
	@mkdir -p $(MBIST)/rtl
	$(MAKE) --no-print-directory -k -j $(MBIST_JOBS) $(addprefix $(MBIST)/rtl/,$(addsuffix .log,$(MBIST_RUNS)))
	$(call mbist_summary,$(MBIST)/rtl)

$(MBIST)/rtl/%.log: OWN_THREADS = $(MBIST_THREADS)
$(MBIST)/rtl/%.log:
	@echo "mbist: $* on the RTL, log in $@"
	$(call simulate,$(MBIST_RTL_FILES) $(call mbist_plusargs,$*),vsma_tb) > $@ 2>&1 || { tail -n 20 $@; exit 1; }

# The same on the final flat netlists, top and tile
mbist-netlist: $(CELL_MODELS)
	rm -rf $(MBIST)/netlist
	@mkdir -p $(MBIST)/netlist
	@echo "mbist: netlists $(MBIST_NETLIST) and $(MBIST_TILE_NETLIST)"
	$(MAKE) --no-print-directory -k -j $(MBIST_JOBS) $(addprefix $(MBIST)/netlist/,$(addsuffix .log,$(MBIST_RUNS)))
	$(call mbist_summary,$(MBIST)/netlist)

$(MBIST)/netlist/%.log: OWN_THREADS = $(MBIST_THREADS)
$(MBIST)/netlist/%.log:
	@echo "mbist: $* on the netlists, log in $@"
	$(call simulate_netlist,$(MBIST_NETLIST_FILES) $(call mbist_plusargs,$*),vsma_tb) > $@ 2>&1 || { tail -n 20 $@; exit 1; }

# A fault that the bench expects and the 256 x 128 model does not inject
MBIST_CASE_FILES = --timescale 1ns/1ps $(filter-out tb/models/fakeram_256x128.sv,$(MBIST_MODELS)) \
  tests/cases/mbist_uninjected_fakeram_256x128.sv $(MBIST_RTL) $(MBIST_BENCH)
mbist-cases:
	scripts/expect_failure.sh mbist_uninjected "gave FAIL 000" \
	  $(call simulate,$(MBIST_CASE_FILES) $(call mbist_plusargs,faults_seed1),vsma_tb)
