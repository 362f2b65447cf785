# Test views of both products

.PHONY: test-views grade-test-views views-cases

# Views folder of a product, apart from its hand-off folder, and the work
# folder of its chain trace and read-back vectors
VIEWS ?= build/test_views
VIEWS_WORK ?= build/test_views_work
VIEWS_TOP ?= vsma
VIEWS_PERIOD ?= 889
VIEWS_SDC ?= constraints/vsma_atspeed.sdc
VIEWS_PATTERNS ?= $(OWN)/fault/$(VIEWS_TOP)
VIEWS_LEVELS ?= $(VIEWS_TOP) $(TOP_LEVEL)
VIEWS_RUN ?= $(SIGNOFF_RUN)
VIEWS_SETS = stuck_at transition
# Patterns of each set that the read-back turns into serial vectors
VIEWS_SERIAL ?= 2
# The memory self-test pattern's macro_id, which the test does not read
VIEWS_MBIST_STRAP ?= 0

# Trace the chains, write the views and their manifest, then read every
# top-level STIL file back into serial vectors
test-views:
	@test -f $(VIEWS_SDC) || { echo "test-views: $(VIEWS_SDC) is missing, and the views carry the at-speed constraints"; exit 1; }
	mkdir -p $(VIEWS_WORK)
	python3 scripts/scan_chains.py --top $(VIEWS_TOP) --netlist $(TOP_NETLIST) $(TILE_NETLIST) \
	  --liberty $(SS_LIBS) $(SRAM_LIBS) --header $(VIEWS_WORK)/chains.svh --description $(VIEWS_WORK)/chains.txt
	python3 scripts/test_views.py --top $(VIEWS_TOP) --netlist $(TOP_NETLIST) --chains $(VIEWS_WORK)/chains.txt \
	  --stuck-at $(VIEWS_PATTERNS)/stuck_at.patterns --transition $(VIEWS_PATTERNS)/transition.patterns \
	  --level $(VIEWS_LEVELS) --period $(VIEWS_PERIOD) --constraints $(VIEWS_SDC) --run $(VIEWS_RUN) --compress \
	  --mbist-strap $(VIEWS_MBIST_STRAP) --output $(VIEWS)
	for stil in $(VIEWS)/*_id[0-9].stil; do \
	  name=$$(basename $$stil .stil); \
	  python3 scripts/stil_vectors.py --stil $$stil --patterns $(VIEWS_SERIAL) --output $(VIEWS_WORK)/$$name.vectors; \
	done
	python3 scripts/stil_vectors.py --stil $(VIEWS)/$(VIEWS_TOP)_mbist.stil \
	  --output $(VIEWS_WORK)/$(VIEWS_TOP)_mbist.vectors
	@echo "test-views: $$(ls $(VIEWS) | wc -l) files in $(VIEWS), $$(du -sh $(VIEWS) | cut -f1)"

# The grade's views, from its own netlists, pattern files and constraints
GRADE_VIEWS_SDC ?= constraints/1250/vsma_atspeed.sdc
grade-test-views:
	$(MAKE) --no-print-directory test-views $(GRADE_OWN_SETTINGS)

# The views as an own check, after the fault grades that write the
# pattern files and before the serial simulation that reads the vectors
OWN_CHECKS += own-test_views
own-test_views:
	$(call own_check,test_views,$(MAKE) --no-print-directory test-views)

# The small case's views from random pattern files, read back, and the bad
# inputs that the STIL reader and the views must refuse
VIEWS_CASE = $(OWN_CASES)/views_small
VIEWS_CASE_NETLIST = tests/cases/fault_grade_small.v
views_case_stil = python3 scripts/stil_vectors.py --patterns 2
views-cases:
	rm -rf $(VIEWS_CASE)
	mkdir -p $(VIEWS_CASE)
	python3 scripts/scan_chains.py --top vsma_tile --netlist $(VIEWS_CASE_NETLIST) --liberty $(SS_LIBS) \
	  --header $(VIEWS_CASE)/chains.svh --description $(VIEWS_CASE)/chains.txt
	for set in $(VIEWS_SETS); do \
	  python3 tests/cases/views_random_patterns.py --top vsma_tile --netlist $(VIEWS_CASE_NETLIST) \
	    --chains $(VIEWS_CASE)/chains.txt --set $$set --level vsma_tile --period $$([ $$set = stuck_at ] && echo 4000 || echo 889) \
	    --patterns 3 --masked 1 --output $(VIEWS_CASE)/$$set.patterns; \
	done
	for folder in plain gzip; do \
	  python3 scripts/test_views.py --top vsma_tile --netlist $(VIEWS_CASE_NETLIST) --chains $(VIEWS_CASE)/chains.txt \
	    --stuck-at $(VIEWS_CASE)/stuck_at.patterns --transition $(VIEWS_CASE)/transition.patterns --level vsma_tile \
	    --period 889 --output $(VIEWS_CASE)/$$folder $$([ $$folder = gzip ] && echo --compress); \
	  for set in $(VIEWS_SETS); do \
	    $(views_case_stil) --stil $(VIEWS_CASE)/$$folder/vsma_tile_$$set.stil --output $(VIEWS_CASE)/$$folder/$$set.vectors; \
	  done; \
	done
	scripts/expect_failure.sh stil_missing "vsma_tile_absent.stil is missing" \
	  $(views_case_stil) --stil $(VIEWS_CASE)/plain/vsma_tile_absent.stil --output $(VIEWS_CASE)/missing.vectors
	cp -r $(VIEWS_CASE)/plain $(VIEWS_CASE)/cut
	file=$(VIEWS_CASE)/cut/vsma_tile_stuck_at_patterns.stil; truncate -s $$(( $$(stat -c %s $$file) / 2 )) $$file
	scripts/expect_failure.sh stil_cut_short "the file is cut short" \
	  $(views_case_stil) --stil $(VIEWS_CASE)/cut/vsma_tile_stuck_at.stil --output $(VIEWS_CASE)/cut.vectors
	cp -r $(VIEWS_CASE)/gzip $(VIEWS_CASE)/gzip_cut
	file=$(VIEWS_CASE)/gzip_cut/vsma_tile_transition_patterns.stil.gz; truncate -s $$(( $$(stat -c %s $$file) / 2 )) $$file
	scripts/expect_failure.sh stil_gzip_cut_short "the file may be cut short" \
	  $(views_case_stil) --stil $(VIEWS_CASE)/gzip_cut/vsma_tile_transition.stil --output $(VIEWS_CASE)/gzip_cut.vectors
	cp -r $(VIEWS_CASE)/plain $(VIEWS_CASE)/count
	sed -i 's/patterns 3 /patterns 4 /' $(VIEWS_CASE)/count/vsma_tile_stuck_at.stil
	scripts/expect_failure.sh stil_count "holds 3 patterns, its header gives 4" \
	  $(views_case_stil) --stil $(VIEWS_CASE)/count/vsma_tile_stuck_at.stil --output $(VIEWS_CASE)/count.vectors
	cp -r $(VIEWS_CASE)/plain $(VIEWS_CASE)/include
	rm $(VIEWS_CASE)/include/vsma_tile_chain_flush.stil
	scripts/expect_failure.sh stil_include_missing "vsma_tile_chain_flush.stil is missing" \
	  $(views_case_stil) --stil $(VIEWS_CASE)/include/vsma_tile_transition.stil --output $(VIEWS_CASE)/include.vectors
	head -n -1 $(VIEWS_CASE)/transition.patterns > $(VIEWS_CASE)/transition_cut.patterns
	scripts/expect_failure.sh views_patterns_cut "without its total line" \
	  python3 scripts/test_views.py --top vsma_tile --netlist $(VIEWS_CASE_NETLIST) --chains $(VIEWS_CASE)/chains.txt \
	    --stuck-at $(VIEWS_CASE)/stuck_at.patterns --transition $(VIEWS_CASE)/transition_cut.patterns \
	    --level vsma_tile --period 889 --output $(VIEWS_CASE)/patterns_cut
	@echo "views cases: every case failed as expected"

own-checks-cases: views-cases

# The atspeed constraints of both products on the synthesized macro, read
# from copies of constraints/ whose masks name one control register, a name
# that matches no register and a pattern that matches several. Only the
# first may be read, and the others must stop the constraints in the timing
# tool.
ATSPEED_MASK_CASE = $(OWN_CASES)/atspeed_mask
ATSPEED_MASK_NETLISTS = build/vsma/synth.v build/vsma_tile/synth.v
ATSPEED_MASK_FOLDER_product = constraints
ATSPEED_MASK_FOLDER_grade = constraints/1250
atspeed_mask_read = env -C $(ATSPEED_MASK_CASE)/$(1) MASK_LIBS="$(SS_LIBS) $(SRAM_LIBS)" \
  MASK_NETLISTS="$(abspath $(ATSPEED_MASK_NETLISTS))" MASK_SDC=$(ATSPEED_MASK_FOLDER_$(2))/vsma_atspeed.sdc \
  $(call run_timing,$(CURDIR)/tests/cases/atspeed_mask.tcl)
define atspeed_mask_cases
	$(call atspeed_mask_read,named,$(1))
	scripts/expect_failure.sh atspeed_mask_wrong_$(1) \
	  "$(ATSPEED_MASK_FOLDER_$(1))/vsma_atspeed_masked.txt names u_axi_regs.missing_" \
	  $(call atspeed_mask_read,wrong,$(1))
	scripts/expect_failure.sh atspeed_mask_several_$(1) \
	  "$(ATSPEED_MASK_FOLDER_$(1))/vsma_atspeed_masked.txt names u_axi_regs.\*, which is not one register" \
	  $(call atspeed_mask_read,several,$(1))

endef
.PHONY: atspeed-mask-cases
atspeed-mask-cases:
	$(TILE) synth
	$(TOP) synth
	python3 tests/cases/atspeed_mask.py --netlist build/vsma/synth.v --output $(ATSPEED_MASK_CASE)
	$(foreach product,product grade,$(call atspeed_mask_cases,$(product)))
	@echo "atspeed mask cases: every bad mask stopped the constraints"

views-cases: atspeed-mask-cases
