# Tile bench at the tile's own ports

# Take the simulator's commands from tools/ when this file is run on its own
ifndef simulate
include tools/own_checks.mk
endif

OWN_THREADS ?= 4

.PHONY: tile-bench tile-bench-cases

TILE_BENCH = build/tile_bench
TILE_BENCH_RTL = vsma_pkg.sv vsma_clock_gate.sv vsma_lane.sv vsma_requant.sv vsma_tile.sv
TILE_BENCH_MODELS = tb/models/ICGx1_ASAP7_75t_L.sv
TILE_BENCH_SOURCES = tb/vsma_tb_pkg.sv tests/vsma_tile_tb.sv
TILE_BENCH_SEEDS = 1 2 3
TILE_BENCH_PERIOD_NS = 0.889

# Files of the bench on the RTL in folder $(1)
tile_bench_files = $(TILE_BENCH_MODELS) $(addprefix $(1)/,$(TILE_BENCH_RTL)) $(TILE_BENCH_SOURCES)

# Build the bench in Verilator, on the RTL in folder $(1), into folder $(2)
define verilate_tile_bench
verilator --binary --timing -j $(OWN_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module vsma_tile_tb -Mdir $(2) $(call tile_bench_files,$(1)) > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }
endef

# Every seed in both simulators, on the design
tile-bench:
	@mkdir -p $(TILE_BENCH)
	@echo "tile bench: building in Verilator, log in $(TILE_BENCH)/verilator.log"
	$(call verilate_tile_bench,rtl,$(TILE_BENCH)/verilator)
	for seed in $(TILE_BENCH_SEEDS); do \
	  echo "tile bench: seed $$seed in the simulator"; \
	  $(call simulate,--timescale 1ns/1ps $(call tile_bench_files,rtl) +seed=$$seed +period_ns=$(TILE_BENCH_PERIOD_NS),vsma_tile_tb) \
	    > $(TILE_BENCH)/simulator_seed$$seed.log 2>&1 || { tail -n 20 $(TILE_BENCH)/simulator_seed$$seed.log; exit 1; }; \
	  tail -n 1 $(TILE_BENCH)/simulator_seed$$seed.log | grep -qx "BENCH PASS" || \
	    { echo "tile bench: seed $$seed did not end with BENCH PASS in the simulator"; exit 1; }; \
	  echo "tile bench: seed $$seed in Verilator"; \
	  $(TILE_BENCH)/verilator/Vvsma_tile_tb +seed=$$seed +period_ns=$(TILE_BENCH_PERIOD_NS) \
	    > $(TILE_BENCH)/verilator_seed$$seed.log 2>&1 || { tail -n 20 $(TILE_BENCH)/verilator_seed$$seed.log; exit 1; }; \
	  grep -v "^- " $(TILE_BENCH)/verilator_seed$$seed.log | tail -n 1 | grep -qx "BENCH PASS" || \
	    { echo "tile bench: seed $$seed did not end with BENCH PASS in Verilator"; exit 1; }; \
	done
	@echo "tile bench: every seed passed in both simulators"

# The tile with the reset taken off valid_e5, on a patched copy of the RTL.
# Only a reset shorter than the lane pipeline leaves that stage holding a
# cut-off pass's last entry, so this case fails if the short resets go.
TILE_VALID_RESET = $(TILE_BENCH)/tile_valid_reset
tile-bench-cases:
	@mkdir -p $(TILE_BENCH)
	@echo "tile bench: copying the RTL to $(TILE_VALID_RESET) and patching it"
	rm -rf $(TILE_VALID_RESET)
	mkdir -p $(TILE_VALID_RESET)
	cp -r rtl $(TILE_VALID_RESET)/rtl
	patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(TILE_VALID_RESET) < tests/cases/tile_valid_reset.patch
	if cmp -s rtl/vsma_tile.sv $(TILE_VALID_RESET)/rtl/vsma_tile.sv; then echo "tile bench: the patch changed nothing"; exit 1; fi
	scripts/expect_failure.sh tile_valid_reset "with no pass expected" \
	  $(call simulate,--timescale 1ns/1ps $(call tile_bench_files,$(TILE_VALID_RESET)/rtl) +seed=1 \
	    +period_ns=$(TILE_BENCH_PERIOD_NS),vsma_tile_tb)
	$(call verilate_tile_bench,$(TILE_VALID_RESET)/rtl,$(TILE_VALID_RESET)/verilator)
	scripts/expect_failure.sh tile_valid_reset_verilator "with no pass expected" \
	  $(TILE_VALID_RESET)/verilator/Vvsma_tile_tb +seed=1 +period_ns=$(TILE_BENCH_PERIOD_NS)
