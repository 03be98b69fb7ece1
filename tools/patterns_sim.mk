# Stuck-at patterns from the STIL file simulated by poppy on the routed netlists, with planted faults.
# Included after checks.mk, eco.mk and grade.mk, whose variables name the models and the netlists.

PATTERNS_DIR ?= build/dft/sim
PATTERNS_STIL ?= build/dft/gen/base/asrc_slice.stil
PATTERNS_CI_STIL ?= build/dft/gen/place/asrc_slice.stil
PATTERNS_BASE_NETLIST ?= $(CHECKS_DIR)/netlist/final.v
PATTERNS_ECO_NETLIST ?= $(CHECKS_DIR)/netlist/eco.v
PATTERNS_GRADE_NETLIST ?= $(CHECKS_DIR)/netlist/grade-$(GRADE_LAST).v
PATTERNS_CI_NETLIST ?= $(CHECKS_DIR)/netlist/place.v
PATTERNS_THREADS := 4
PATTERNS_SIM := poppy sim --threads $(PATTERNS_THREADS) --build-threads $(PATTERNS_THREADS) --top asrc_pattern_tb -nospecify
PATTERNS_READ := python3 scripts/stil_read.py
PATTERNS_PLANT := python3 scripts/plant_fault.py --models $(KIT_RVT_MODELS)

.PHONY: patterns patterns-base patterns-eco patterns-grade patterns-ci patterns-broken patterns-ci-broken \
  stil-reader-check stil-reader-broken

patterns: patterns-base patterns-eco patterns-grade

# Stimulus of a STIL file
$(PATTERNS_DIR)/base.stimulus: $(PATTERNS_STIL) scripts/stil_read.py
	mkdir -p $(@D)
	$(PATTERNS_READ) $< --out $@.part
	mv $@.part $@

$(PATTERNS_DIR)/ci.stimulus: $(PATTERNS_CI_STIL) scripts/stil_read.py
	mkdir -p $(@D)
	$(PATTERNS_READ) $< --out $@.part
	mv $@.part $@

# One simulation: $(1) run name, $(2) netlist, $(3) stimulus, $(4) further plusargs.
# It passes on exit 0 with the summary line, and prints the wall time.
patterns_run = mkdir -p $(PATTERNS_DIR) && start=$$(date +%s) && { $(PATTERNS_SIM) $(SCAN_SOURCES) $(2) \
  tb/asrc_pattern_tb.sv +stimulus=$(3) $(4) > $(PATTERNS_DIR)/$(1).log 2>&1; status=$$?; \
  grep -E '^(PATTERNS|MISMATCH|stopped)' $(PATTERNS_DIR)/$(1).log | head -20; \
  echo "patterns on $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
  test $$status -eq 0 && grep -q '^PATTERNS PASS' $(PATTERNS_DIR)/$(1).log; }

PATTERNS_INPUTS := $(SCAN_DIR)/models/stamp $(PATTERNS_DIR)/base.stimulus tb/asrc_pattern_tb.sv

patterns-base: $(PATTERNS_INPUTS) $(PATTERNS_BASE_NETLIST)
	@$(call patterns_run,base,$(PATTERNS_BASE_NETLIST),$(PATTERNS_DIR)/base.stimulus)

patterns-eco: $(PATTERNS_INPUTS) $(PATTERNS_ECO_NETLIST)
	@$(call patterns_run,eco,$(PATTERNS_ECO_NETLIST),$(PATTERNS_DIR)/base.stimulus)

patterns-grade: $(PATTERNS_INPUTS) $(PATTERNS_GRADE_NETLIST)
	@$(call patterns_run,grade,$(PATTERNS_GRADE_NETLIST),$(PATTERNS_DIR)/base.stimulus)

# STIL reader on its own cases: the stimulus of the good one, and a refusal of each broken one
STIL_READER_CASES := tests/cases/stil/reader

stil-reader-check: scripts/stil_read.py
	mkdir -p $(PATTERNS_DIR)/reader
	$(PATTERNS_READ) $(STIL_READER_CASES)/good.stil --out $(PATTERNS_DIR)/reader/good.stimulus
	diff $(STIL_READER_CASES)/good.stimulus $(PATTERNS_DIR)/reader/good.stimulus

stil-reader-broken: scripts/stil_read.py
	@mkdir -p $(PATTERNS_DIR)/reader
	@for case in $(wildcard $(STIL_READER_CASES)/broken_*.stil); do \
	  name=$$(basename $$case .stil); \
	  $(EXPECT_FAILURE) $(PATTERNS_DIR)/reader/$$name.log "^STIL ERROR .*$$(sed -n '1s|^// expect: ||p' $$case)" -- \
	    $(PATTERNS_READ) $$case --out $(PATTERNS_DIR)/reader/$$name.stimulus || exit 1; \
	done

# Two expected bits flipped in a copy of the STIL file: an output strobed in pattern 2's
# capture and a bit of pattern 3's unload. The run stops after pattern 3's unload.
PATTERNS_FLIPPED := $(PATTERNS_DIR)/flipped

$(PATTERNS_FLIPPED)/asrc_slice.stil: $(PATTERNS_STIL) scripts/stil_flip.py
	mkdir -p $(@D)
	python3 scripts/stil_flip.py $< --out $@.outputs --pattern 2 --where outputs --skip 3
	python3 scripts/stil_flip.py $@.outputs --out $@ --pattern 3 --where unload --skip 40
	rm $@.outputs

$(PATTERNS_FLIPPED)/flipped.stimulus: $(PATTERNS_FLIPPED)/asrc_slice.stil scripts/stil_read.py
	$(PATTERNS_READ) $< --out $@

patterns-flipped-broken: $(SCAN_DIR)/models/stamp $(PATTERNS_FLIPPED)/flipped.stimulus tb/asrc_pattern_tb.sv \
  $(PATTERNS_BASE_NETLIST)
	@$(EXPECT_FAILURE) $(PATTERNS_FLIPPED)/flipped.log '^MISMATCH pattern 2 output ' '^MISMATCH pattern 3 chain ' \
	  '^PATTERNS FAIL: first failing pattern 2, 2 mismatches' -- \
	  $(PATTERNS_SIM) $(SCAN_SOURCES) $(PATTERNS_BASE_NETLIST) tb/asrc_pattern_tb.sv \
	  +stimulus=$(PATTERNS_FLIPPED)/flipped.stimulus +last_pattern=3
