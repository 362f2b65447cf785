# Release 1.3.1 sources: the metal-only change

# Take the simulator's commands from tools/ when this file is run on its own
ifndef simulate
include tools/own_checks.mk
endif

OWN_THREADS ?= 4

.PHONY: eco-sources eco-bench eco-bench-case

ECO = build/eco
ECO_SOURCE = $(ECO)/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch eco/model.patch
ECO_PERIOD_NS = 0.889

# Sources by their names in the frozen tree. The patches add no file.
ECO_MODELS = $(sort $(wildcard tb/models/*.sv rtl/cells/*.sv))
ECO_RTL = rtl/vsma_pkg.sv $(filter-out rtl/vsma_pkg.sv,$(sort $(wildcard rtl/*.sv)))
ECO_BENCH_FILES = tb/vsma_tb_pkg.sv tb/vsma_tb.sv

# The patched bench and cell models on the RTL in folder $(1)
eco_bench_files = --timescale 1ns/1ps $(addprefix $(ECO_SOURCE)/,$(ECO_MODELS)) $(addprefix $(1)/,$(ECO_RTL)) \
  $(addprefix $(ECO_SOURCE)/,$(ECO_BENCH_FILES))

# Copy the frozen sources, patch the copy and describe it. A patch that
# needs an offset or fuzz was made against other files, so it fails too.
eco-sources:
	@echo "eco: copying rtl/, tb/, model/, the case files and design.json to $(ECO_SOURCE)"
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl tb model design.json $(ECO_SOURCE)/
	cp tests/cases/*.hex $(ECO_SOURCE)/tests/cases/
	for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch > $(ECO)/patch.log 2>&1 || \
	    { cat $(ECO)/patch.log; echo "eco: $$patch does not apply to the frozen sources"; exit 1; }; \
	  if grep -Eq "offset|fuzz" $(ECO)/patch.log; then \
	    cat $(ECO)/patch.log; echo "eco: $$patch does not apply cleanly"; exit 1; \
	  fi; \
	done
	python3 scripts/eco_design.py $(ECO_SOURCE) $(ECO)/design.json --runs $(ECO)/bench_runs.txt

# Every run of the patched bench on the patched RTL
eco-bench: eco-sources
	@mkdir -p $(ECO)/bench
	@count=0; \
	while read -r run; do \
	  name=$$(echo "$$run" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO)/bench/$$name.log; \
	  echo "eco bench: $$run in the simulator, log in $$log"; \
	  $(call simulate,$(call eco_bench_files,$(ECO_SOURCE)) $$run +period_ns=$(ECO_PERIOD_NS),vsma_tb) \
	    < /dev/null > $$log 2>&1 || { tail -n 20 $$log; echo "eco bench: $$run failed"; exit 1; }; \
	  tail -n 1 $$log | grep -qx "BENCH PASS" || { tail -n 20 $$log; echo "eco bench: $$run did not end with BENCH PASS"; exit 1; }; \
	  grep "^STALLED judged" $$log || { echo "eco bench: $$run printed no STALLED summary"; exit 1; }; \
	  count=$$((count + 1)); \
	done < $(ECO)/bench_runs.txt; \
	[ $$count -gt 0 ] || { echo "eco bench: no runs in $(ECO)/bench_runs.txt"; exit 1; }; \
	echo "eco bench: $$count runs passed"

# One run of the patched bench on the RTL in folder $(1), with plusargs $(2),
# which fails unless the bench closes with BENCH PASS. The simulator exits 0
# on a bench that prints its failure.
eco_bench_run = bash -c '$(call simulate,$(call eco_bench_files,$(1)) $(2) +period_ns=$(ECO_PERIOD_NS),vsma_tb) \
  < /dev/null 2>&1 | tee /dev/stderr | tail -n 1 | grep -qx "BENCH PASS"'

# The patched bench on the frozen RTL, where STALLED never rises and REV reads 0
eco-bench-case: eco-sources
	scripts/expect_failure.sh eco_bench_stalled "STALLED is 0, expected 1" $(call eco_bench_run,.,+test=stalled +seed=12)
	scripts/expect_failure.sh eco_bench_revision "REV 0, expected 1" $(call eco_bench_run,.,+test=axi +seed=6)
