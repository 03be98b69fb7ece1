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

.PHONY: patterns patterns-base patterns-eco patterns-grade patterns-ci stil-reader-check stil-reader-broken \
  patterns-flipped-broken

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

# Short form for continuous integration: the placed netlist and the generator's short pattern set for it
patterns-ci: $(SCAN_DIR)/models/stamp $(PATTERNS_DIR)/ci.stimulus tb/asrc_pattern_tb.sv $(PATTERNS_CI_NETLIST)
	@$(call patterns_run,ci,$(PATTERNS_CI_NETLIST),$(PATTERNS_DIR)/ci.stimulus)

# Planted faults, each stuck in a copy of a netlist. The generator's detect query names the
# pattern that must fail first, and the run stops after that pattern's unload, since no later
# pattern can change the verdict.
PATTERNS_FAULTS ?= $(dir $(PATTERNS_STIL))faults.tsv
PATTERNS_CI_FAULTS ?= $(dir $(PATTERNS_CI_STIL))faults.tsv
PATTERNS_DETECT := python3 -m dft.atpg detect
PLANTED_CASES := tests/cases/stil/planted_faults.txt
PLANTED_CI_CASES := tests/cases/stil/planted_faults_ci.txt
PLANTED_DIR := $(PATTERNS_DIR)/planted
PLANTED_CI_DIR := $(PATTERNS_DIR)/planted-ci

# Fields of a case: $(1) cases, $(2) name, $(3) column (2 pin, 3 value, 4 test)
planted_names = $(shell awk '!/^\#/ && NF {print $$1}' $(1))
planted_field = $(shell awk '$$1 == "$(2)" {print $$$(3)}' $(1))

# Pin of the case $* from $(1) cases in $(2) netlist. A case names a pin of the netlist, or
# the driver of one (driver-of:), so that a buffer of the flow is found again after a rebuild.
define planted_pin
@mkdir -p $(@D)
@$(PATTERNS_PLANT) --netlist $(2) --pin '$(call planted_field,$(1),$*,2)' --resolve > $@.part
@echo "planted $*: pin $$(cat $@.part)"
@mv $@.part $@
endef

# Named pattern of the case $* from $(1) cases and $(2) faults.tsv, for the pin that $(3)
# holds. A chain test fault must be named pattern 0 and a capture fault a later one.
define planted_pattern
@mkdir -p $(@D)
@$(PATTERNS_DETECT) --faults $(2) --pin "$$(cat $(3))" --value $(call planted_field,$(1),$*,3) \
  > $@.query; status=$$?; \
  pattern=$$(sed -n 's/^DETECTED \([0-9][0-9]*\)$$/\1/p' $@.query); \
  echo "planted $*: $$(cat $@.query)"; \
  if [ $$status -ne 0 ] || [ -z "$$pattern" ]; then echo "PLANTED FAIL $*: $(2) names no detecting pattern"; exit 1; fi; \
  case "$(call planted_field,$(1),$*,4):$$pattern" in \
    chain:0 | capture:[1-9]*) echo $$pattern > $@ ;; \
    *) echo "PLANTED FAIL $*: a $(call planted_field,$(1),$*,4) fault named pattern $$pattern"; exit 1 ;; \
  esac
endef

# Copy of $(2) netlist with the case $* from $(1) cases planted at the pin that $(3) holds
define planted_netlist
@mkdir -p $(@D)
@$(PATTERNS_PLANT) --netlist $(2) --out $@.part --pin "$$(cat $(3))" --value $(call planted_field,$(1),$*,3)
@mv $@.part $@
endef

# One planted run: $(1) log, $(2) netlist, $(3) stimulus, $(4) named pattern. It passes on a failed
# simulation whose first failing pattern is the named one.
planted_run = start=$$(date +%s); pattern=$(4); \
  $(PATTERNS_SIM) $(SCAN_SOURCES) $(2) tb/asrc_pattern_tb.sv +stimulus=$(3) +last_pattern=$$pattern > $(1) 2>&1; \
  status=$$?; grep -m 3 '^MISMATCH' $(1); grep '^PATTERNS' $(1); \
  echo "planted run $(notdir $(1)): exit $$status after $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ] && grep -q "^PATTERNS FAIL: first failing pattern $$pattern," $(1); then \
    echo "PLANTED PASS $(basename $(notdir $(1))): first failing pattern $$pattern, as named"; \
  else echo "PLANTED FAIL $(basename $(notdir $(1))): pattern $$pattern named, see $(1)"; exit 1; fi

PLANTED_NAMES := $(call planted_names,$(PLANTED_CASES))
PLANTED_CI_NAMES := $(call planted_names,$(PLANTED_CI_CASES))

.PHONY: patterns-planted patterns-ci-planted patterns-planted-broken

# Kept between runs, since each takes a query or a netlist copy
.PRECIOUS: $(foreach dir,$(PLANTED_DIR) $(PLANTED_CI_DIR),$(dir)/%.pin $(dir)/%.pattern $(dir)/%.v)

patterns-planted: $(addprefix patterns-planted-,$(PLANTED_NAMES))

patterns-ci-planted: $(addprefix patterns-ci-planted-,$(PLANTED_CI_NAMES))

$(PLANTED_DIR)/%.pin: $(PATTERNS_BASE_NETLIST) $(PLANTED_CASES) scripts/plant_fault.py
	$(call planted_pin,$(PLANTED_CASES),$(PATTERNS_BASE_NETLIST))

$(PLANTED_DIR)/%.pattern: $(PLANTED_DIR)/%.pin $(PATTERNS_FAULTS) $(PLANTED_CASES)
	$(call planted_pattern,$(PLANTED_CASES),$(PATTERNS_FAULTS),$<)

$(PLANTED_DIR)/%.v: $(PLANTED_DIR)/%.pin $(PATTERNS_BASE_NETLIST) $(PLANTED_CASES) scripts/plant_fault.py
	$(call planted_netlist,$(PLANTED_CASES),$(PATTERNS_BASE_NETLIST),$<)

patterns-planted-%: $(PLANTED_DIR)/%.pattern $(PLANTED_DIR)/%.v $(PATTERNS_INPUTS)
	@$(call planted_run,$(PLANTED_DIR)/$*.log,$(PLANTED_DIR)/$*.v,$(PATTERNS_DIR)/base.stimulus,$$(cat $<))

$(PLANTED_CI_DIR)/%.pin: $(PATTERNS_CI_NETLIST) $(PLANTED_CI_CASES) scripts/plant_fault.py
	$(call planted_pin,$(PLANTED_CI_CASES),$(PATTERNS_CI_NETLIST))

$(PLANTED_CI_DIR)/%.pattern: $(PLANTED_CI_DIR)/%.pin $(PATTERNS_CI_FAULTS) $(PLANTED_CI_CASES)
	$(call planted_pattern,$(PLANTED_CI_CASES),$(PATTERNS_CI_FAULTS),$<)

$(PLANTED_CI_DIR)/%.v: $(PLANTED_CI_DIR)/%.pin $(PATTERNS_CI_NETLIST) $(PLANTED_CI_CASES) scripts/plant_fault.py
	$(call planted_netlist,$(PLANTED_CI_CASES),$(PATTERNS_CI_NETLIST),$<)

patterns-ci-planted-%: $(PLANTED_CI_DIR)/%.pattern $(PLANTED_CI_DIR)/%.v $(SCAN_DIR)/models/stamp \
  $(PATTERNS_DIR)/ci.stimulus tb/asrc_pattern_tb.sv
	@$(call planted_run,$(PLANTED_CI_DIR)/$*.log,$(PLANTED_CI_DIR)/$*.v,$(PATTERNS_DIR)/ci.stimulus,$$(cat $<))

# The first base case named one pattern late, its pattern run on the netlist without a fault,
# and a driver asked of an instance that the netlist lacks
PLANTED_BROKEN := $(firstword $(PLANTED_NAMES))

$(PLANTED_DIR)/broken_late.pattern: $(PLANTED_DIR)/$(PLANTED_BROKEN).pattern
	echo $$(( $$(cat $<) + 1 )) > $@

$(PLANTED_DIR)/broken_late.v: $(PLANTED_DIR)/$(PLANTED_BROKEN).v
	ln -sf $(notdir $<) $@

$(PLANTED_DIR)/broken_unplanted.pattern: $(PLANTED_DIR)/$(PLANTED_BROKEN).pattern
	cp $< $@

$(PLANTED_DIR)/broken_unplanted.v: $(PATTERNS_BASE_NETLIST)
	mkdir -p $(@D)
	ln -sf $(abspath $<) $@

patterns-planted-broken: $(addprefix $(PLANTED_DIR)/broken_,late.pattern late.v unplanted.pattern unplanted.v)
	@$(EXPECT_FAILURE) $(PLANTED_DIR)/broken_late.check '^PATTERNS FAIL: first failing pattern' \
	  '^PLANTED FAIL broken_late: pattern [0-9]+ named' -- $(MAKE) --no-print-directory patterns-planted-broken_late
	@$(EXPECT_FAILURE) $(PLANTED_DIR)/broken_unplanted.check '^PATTERNS PASS' '^PLANTED FAIL broken_unplanted: ' -- \
	  $(MAKE) --no-print-directory patterns-planted-broken_unplanted
	@$(EXPECT_FAILURE) $(PLANTED_DIR)/broken_driver.check 'instance g_lane\[9\]\.u_lane\.accumulator\[17\].* found 0 times' -- \
	  $(PATTERNS_PLANT) --netlist $(PATTERNS_BASE_NETLIST) --pin 'driver-of:g_lane[9].u_lane.accumulator[17]$$_DFF_P_/SE' \
	  --resolve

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
