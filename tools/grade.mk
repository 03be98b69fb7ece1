# 1.1 GHz grade at 909 ps: rounds by laypnr on copies of the routed database that
# continue from the 940 ps revision's last round, the last round's GDS by KLayout,
# the grade's design description and constraints, its start record, its frozen
# exceptions, and each round's equivalence with the base by eqcheck.
# Included by the Makefile after tools/eco.mk.

GRADE_DIR := build/grade
GRADE_ROUNDS := round2 round3
GRADE_LAST := $(lastword $(GRADE_ROUNDS))
GRADE_FINAL_DIR := $(GRADE_DIR)/$(GRADE_LAST)
GRADE_SDC := $(GRADE_DIR)/asrc_slice.sdc
GRADE_CONFIG := signoff/asrc_slice_grade.toml

.PHONY: grade grade-start grade-round0 grade-frozen grade-frozen-check grade-frozen-broken grade-equivalence \
  grade-stage grade-checks grade-checks-broken

grade: $(GRADE_FINAL_DIR)/asrc_slice.gds $(GRADE_DIR)/design.json $(GRADE_SDC) $(ECO_DIR)/start.odb

# The design description and constraints differ from the base's only in the clock.
# GNU patch writes no file through the build folder's link, so the copies go to stdout.
$(GRADE_DIR)/design.json: design.json grade/design.json.patch
	mkdir -p $(@D)
	patch -s -o - design.json grade/design.json.patch > $@.part
	mv $@.part $@

$(GRADE_SDC): constraints/asrc_slice.sdc grade/asrc_slice.sdc.patch
	mkdir -p $(@D)
	patch -s -o - constraints/asrc_slice.sdc grade/asrc_slice.sdc.patch > $@.part
	mv $@.part $@

# The start: the 940 ps revision's last round timed at 909 ps
grade-start: $(GRADE_DIR)/start/estimate.rpt

$(GRADE_DIR)/start/estimate.rpt: grade/start.tcl grade/common.tcl eco/failing_ends.tcl $(FLOW_COMMON) $(GRADE_SDC) \
  $(ECO_FINAL_DIR)/asrc_slice.odb
	mkdir -p $(@D)
	GRADE_START=$(ECO_FINAL_DIR) GRADE_OUT=$(@D) $(LAYOUT) grade/start.tcl > $(@D)/start.log 2>&1 \
	  || (rm -f $@; tail -20 $(@D)/start.log; exit 1)

# The start as the grade's sign-off sees it: the base's final layout under round0
grade-round0: $(FLOW_DIR)/final/asrc_slice.gds $(GRADE_DIR)/design.json $(GRADE_SDC)
	mkdir -p $(GRADE_DIR)/round0
	cp $(FLOW_DIR)/final/asrc_slice.def $(FLOW_DIR)/final/asrc_slice.gds $(GRADE_DIR)/round0/

# The first round starts from the 940 ps revision's last round, each later one from the
# grade's round before
grade_start = $(if $(filter $(firstword $(GRADE_ROUNDS)),$(1)),$(ECO_FINAL_DIR),$(GRADE_DIR)/round$(shell expr $(patsubst round%,%,$(1)) - 1))

define grade_round
$(GRADE_DIR)/$(1)/inputs.sha: $(2)/asrc_slice.odb $(GRADE_SDC) always
	@$$(STAMP) $$@ grade/round.tcl grade/common.tcl eco/failing_ends.tcl grade/$(1).tcl $$(FLOW_COMMON) $(GRADE_SDC) \
	  $(ECO_BASE_CELLS) $(2)/asrc_slice.odb $(2)/asrc_slice.spef

$(GRADE_DIR)/$(1)/asrc_slice.odb: $(GRADE_DIR)/$(1)/inputs.sha
	mkdir -p $$(@D)
	rm -f $$@
	GRADE_ROUND=$(1) GRADE_START=$(2) GRADE_DIR=$(GRADE_DIR) ECO_BASE_CELLS=$(ECO_BASE_CELLS) \
	  $$(LAYOUT) grade/round.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; exit 1)

$(GRADE_DIR)/$(1)/asrc_slice.gds: flow/gds.py $(GRADE_DIR)/$(1)/asrc_slice.odb
	klayout -zz -r flow/gds.py -rd def_file=$(GRADE_DIR)/$(1)/asrc_slice.def -rd gds_file=$$@.part \
	  > $(GRADE_DIR)/$(1)/gds.log 2>&1 || (tail -20 $(GRADE_DIR)/$(1)/gds.log; exit 1)
	mv $$@.part $$@
endef

$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_round,$(round),$(call grade_start,$(round)))))

# Exceptions to frozen placement: the base's cells that the grade's rounds moved or
# removed. A clock-network cell among them stops the generator.
GRADE_FROZEN = python3 scripts/eco_frozen.py --base $(ECO_BASE_CELLS) --cells $(GRADE_FINAL_DIR)/cells.txt \
  --clock-cells $(GRADE_FINAL_DIR)/clock_cells.txt

grade-frozen: $(GRADE_FINAL_DIR)/asrc_slice.odb
	$(GRADE_FROZEN) --config $(GRADE_CONFIG)

grade-frozen-check: $(GRADE_FINAL_DIR)/asrc_slice.odb
	$(GRADE_FROZEN) --config $(GRADE_CONFIG) --check

# A copy of the last round's cell table with one clock buffer moved by one site
grade-frozen-broken: $(GRADE_FINAL_DIR)/asrc_slice.odb
	rm -rf $(CHECKS_DIR)/grade-frozen-broken
	mkdir -p $(CHECKS_DIR)/grade-frozen-broken
	cp $(GRADE_CONFIG) $(CHECKS_DIR)/grade-frozen-broken/config.toml
	awk '!done && $$1 ~ /^clkbuf_/ {$$3 += 54; done = 1} {print}' $(GRADE_FINAL_DIR)/cells.txt \
	  > $(CHECKS_DIR)/grade-frozen-broken/cells.txt
	@$(EXPECT_FAILURE) $(CHECKS_DIR)/grade-frozen-broken/eco_frozen.log 'clock-network cell.*clkbuf_' -- \
	  python3 scripts/eco_frozen.py --base $(ECO_BASE_CELLS) --cells $(CHECKS_DIR)/grade-frozen-broken/cells.txt \
	  --clock-cells $(GRADE_FINAL_DIR)/clock_cells.txt --config $(CHECKS_DIR)/grade-frozen-broken/config.toml

# Each round's netlist against the base's final netlist, register by register
# (eqcheck --paired), scan paths included, in the real folder with its inputs in in/
GRADE_EQUIVALENCE_DIR := $(CHECKS_DIR)/grade_equivalence

$(CHECKS_DIR)/netlist/grade-%.v: $(GRADE_DIR)/%/asrc_slice.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/grade-$*.log 2>&1 \
	  || (tail -20 $(@D)/grade-$*.log; exit 1)

grade-equivalence: $(CHECKS_DIR)/netlist/final.v $(addprefix $(CHECKS_DIR)/netlist/grade-,$(addsuffix .v,$(GRADE_ROUNDS)))
	@status=0; for round in $(GRADE_ROUNDS); do \
	  dir=$(GRADE_EQUIVALENCE_DIR)/$$round; rm -rf $$dir; mkdir -p $$dir/in; \
	  cp $(CHECKS_DIR)/netlist/final.v $$dir/in/base.v; cp $(CHECKS_DIR)/netlist/grade-$$round.v $$dir/in/eco.v; \
	  ( cd $$(realpath $$dir) && start=$$(date +%s) && { $(ECO_EQCHECK) > run.log 2>&1; result=$$?; \
	    grep -h 'Verdict' eqcheck.log; \
	    echo "equivalence of the grade's $$round with the base: exit $$result after $$(( $$(date +%s) - start )) s"; \
	    test $$result -eq 0; } ) || status=1; \
	done; exit $$status

# The grade's last round as a stage of the flow folder, so that the own checks run on
# it with CHECK_STAGE=grade and CLOCK_STAGE=grade
grade-stage: $(GRADE_FINAL_DIR)/asrc_slice.odb
	mkdir -p $(FLOW_DIR)/grade
	ln -sfn ../../grade/$(GRADE_LAST)/asrc_slice.odb $(FLOW_DIR)/grade/asrc_slice.odb
	ln -sfn ../../grade/$(GRADE_LAST)/asrc_slice.def $(FLOW_DIR)/grade/asrc_slice.def

grade-checks: grade-stage
	$(MAKE) -k check-floorplan scan-shift xcheck-netlist check-targets equivalence CHECK_STAGE=grade CLOCK_STAGE=grade

# The grade's own checks on broken inputs: a clock buffer among the exceptions, a
# changed supply rail and via, and a netlist whose packer ignores the reset
grade-checks-broken: grade-frozen-broken grade-round-broken grade-stage
	$(MAKE) -k supply-check-broken xcheck-netlist-broken CHECK_STAGE=grade

# The round script on faulty inputs, in a scratch tree that links the real scripts:
# an edit that swaps a clock buffer must be rejected, and round 2's edits against a
# base table in which every cell outside the clock network has another master must
# stop over the 4% limit, neither writing a database
GRADE_ROUND_BROKEN := $(CHECKS_DIR)/grade-round-broken
GRADE_BROKEN_ROUND = cd $(GRADE_ROUND_BROKEN)/$(1) && GRADE_ROUND=round2 GRADE_START=$(abspath $(ECO_FINAL_DIR)) \
  GRADE_DIR=out ECO_BASE_CELLS=$(2) $(LAYOUT) grade/round.tcl

.PHONY: grade-round-broken

grade-round-broken: $(ECO_FINAL_DIR)/asrc_slice.odb $(GRADE_SDC) $(GRADE_DIR)/start/estimate.rpt \
  tests/cases/layout/grade_clock_swap.tcl
	rm -rf $(GRADE_ROUND_BROKEN)
	for case in clock limit; do \
	  mkdir -p $(GRADE_ROUND_BROKEN)/$$case/grade $(GRADE_ROUND_BROKEN)/$$case/build/grade; \
	  ln -s $(CURDIR)/flow $(CURDIR)/eco $(GRADE_ROUND_BROKEN)/$$case/; \
	  ln -s $(CURDIR)/grade/round.tcl $(CURDIR)/grade/common.tcl $(GRADE_ROUND_BROKEN)/$$case/grade/; \
	  ln -s $(abspath $(GRADE_SDC)) $(GRADE_ROUND_BROKEN)/$$case/build/grade/asrc_slice.sdc; \
	done
	ln -s $(CURDIR)/tests/cases/layout/grade_clock_swap.tcl $(GRADE_ROUND_BROKEN)/clock/grade/round2.tcl
	ln -s $(CURDIR)/grade/round2.tcl $(GRADE_ROUND_BROKEN)/limit/grade/round2.tcl
	awk 'NR == FNR {clock[$$1]; next} !($$1 in clock) {$$2 = "OTHER_" $$2} {print}' $(GRADE_DIR)/start/clock_cells.txt \
	  $(ECO_BASE_CELLS) > $(GRADE_ROUND_BROKEN)/limit/base_cells.txt
	@$(EXPECT_FAILURE) $(GRADE_ROUND_BROKEN)/clock.log 'clock-network cells changed, round rejected: swapped clkbuf_' -- \
	  bash -c '$(call GRADE_BROKEN_ROUND,clock,$(abspath $(ECO_BASE_CELLS)))'
	test ! -e $(GRADE_ROUND_BROKEN)/clock/out/round2/asrc_slice.odb
	@$(EXPECT_FAILURE) $(GRADE_ROUND_BROKEN)/limit.log 'cells touched since the base, over the limit of [0-9]+; no database written' -- \
	  bash -c '$(call GRADE_BROKEN_ROUND,limit,base_cells.txt)'
	test ! -e $(GRADE_ROUND_BROKEN)/limit/out/round2/asrc_slice.odb

# The 940 ps revision's round script does not lock the clock network, as the grade's
# does, so its last round's clock-network cells (the grade start's list) are compared
# with the base's, master and place
ECO_CLOCK_CELLS := $(GRADE_DIR)/start/clock_cells.txt
ECO_CLOCK_CHECK = awk 'NR == FNR {clock[$$1]; next} FILENAME == ARGV[2] && ($$1 in clock) {base[$$1] = $$0; next} \
  ($$1 in clock) {seen++; if (base[$$1] != $$0) {changed++; print "changed: " base[$$1] " -> " $$0}} \
  END {print seen " clock-network cells of " length(clock) " compared, " changed + 0 " changed"; exit (changed || seen != length(clock))}'

.PHONY: eco-clock-check eco-clock-check-broken

eco-clock-check: $(ECO_FINAL_DIR)/asrc_slice.odb $(GRADE_DIR)/start/estimate.rpt
	$(ECO_CLOCK_CHECK) $(ECO_CLOCK_CELLS) $(ECO_BASE_CELLS) $(ECO_FINAL_DIR)/cells.txt

# A copy of the round's cell table with one clock buffer swapped to another flavour
eco-clock-check-broken: $(ECO_FINAL_DIR)/asrc_slice.odb $(GRADE_DIR)/start/estimate.rpt
	mkdir -p $(CHECKS_DIR)/eco-clock-broken
	awk '!done && $$1 ~ /^clkbuf_/ {sub(/_L$$/, "_SL", $$2); done = 1} {print}' $(ECO_FINAL_DIR)/cells.txt \
	  > $(CHECKS_DIR)/eco-clock-broken/cells.txt
	@$(EXPECT_FAILURE) $(CHECKS_DIR)/eco-clock-broken/check.log '^changed: clkbuf_' ' 1 changed$$' -- \
	  $(ECO_CLOCK_CHECK) $(ECO_CLOCK_CELLS) $(ECO_BASE_CELLS) $(CHECKS_DIR)/eco-clock-broken/cells.txt
