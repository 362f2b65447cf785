# Four copies in a row

# Take the tool commands from tools/ when this file is run on its own
ifndef PNR
include tools/tools.mk
endif
ifndef simulate
include tools/own_checks.mk
endif

OWN_THREADS ?= 4

.PHONY: row-function row-cases

ROW = build/row
ROW_MODELS = $(sort $(wildcard tb/models/*.sv rtl/cells/*.sv))
ROW_SOURCES = .
ROW_RTL = $(addprefix $(ROW_SOURCES)/,rtl/vsma_pkg.sv $(filter-out rtl/vsma_pkg.sv,$(sort $(wildcard rtl/*.sv))))
ROW_FILES = --timescale 1ns/1ps $(ROW_MODELS) $(ROW_RTL) tb/vsma_tb_pkg.sv tb/vsma_row_tb.sv
ROW_SEED = 1

# Loads, credits and a run in each copy, with the chain and the buffer writes watched
row-function:
	@mkdir -p $(ROW)
	@echo "row: four copies, seed $(ROW_SEED), log in $(ROW)/function.log"
	set -o pipefail; $(call simulate,$(ROW_FILES) +seed=$(ROW_SEED),vsma_row_tb) 2>&1 | tee $(ROW)/function.log

# A row whose link into copy 2 holds one register too many
row-cases:
	scripts/expect_failure.sh row_late_link "copy 2's ld_in is not copy 0's ld_in delayed by 4 cycles" \
	  $(call simulate,+define+ROW_LINK=vsma_row_late_link $(ROW_FILES) tests/cases/row_late_link.sv +seed=$(ROW_SEED),vsma_row_tb)
