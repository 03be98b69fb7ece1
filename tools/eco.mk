# ECO revision at 940 ps: rounds by laypnr on copies of the routed base database, each
# starting from the one before, the last round's GDS by KLayout, and what the
# revision's sign-off reads besides (the design description, and the base as an
# OpenROAD database). Included by the Makefile after tools.mk.

ECO_DIR := build/eco
ECO_ROUNDS := round1
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_FINAL_DIR := $(ECO_DIR)/$(ECO_LAST)
ECO_BASE_CELLS := $(ECO_DIR)/round1/start_cells.txt
OPENROAD := openroad -no_splash -exit

.PHONY: eco eco-start

eco: $(ECO_FINAL_DIR)/asrc_slice.gds $(ECO_DIR)/design.json $(ECO_DIR)/start.odb

# Round 1 starts from the base's final stage, each later round from the one before
eco_start = $(if $(filter round1,$(1)),$(FLOW_DIR)/final,$(ECO_DIR)/round$(shell expr $(patsubst round%,%,$(1)) - 1))

define eco_round
$(ECO_DIR)/$(1)/inputs.sha: $(2)/asrc_slice.odb always
	@$$(STAMP) $$@ eco/round.tcl eco/failing_ends.tcl eco/$(1).tcl $$(FLOW_COMMON) $(2)/asrc_slice.odb $(2)/asrc_slice.spef

$(ECO_DIR)/$(1)/asrc_slice.odb: $(ECO_DIR)/$(1)/inputs.sha
	mkdir -p $$(@D)
	ECO_ROUND=$(1) ECO_START=$(2) ECO_DIR=$(ECO_DIR) ECO_BASE_CELLS=$(ECO_BASE_CELLS) \
	  $$(LAYOUT) eco/round.tcl > $$(@D)/eco.log 2>&1 || (tail -20 $$(@D)/eco.log; exit 1)

$(ECO_DIR)/$(1)/asrc_slice.gds: flow/gds.py $(ECO_DIR)/$(1)/asrc_slice.odb
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/$(1)/asrc_slice.def -rd gds_file=$$@.part \
	  > $(ECO_DIR)/$(1)/gds.log 2>&1 || (tail -20 $(ECO_DIR)/$(1)/gds.log; exit 1)
	mv $$@.part $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(call eco_start,$(round)))))

# The start of the ECO as the revision's sign-off sees it: the base's final layout
# under the name round0, timed at 940 ps by the revision's configuration
eco-start: $(FLOW_DIR)/final/asrc_slice.gds $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)/round0
	cp $(FLOW_DIR)/final/asrc_slice.def $(FLOW_DIR)/final/asrc_slice.gds $(ECO_DIR)/round0/

# The revision's design description differs from the base's only in its clock. GNU
# patch writes no file through the build folder's link, so the copy goes to stdout.
$(ECO_DIR)/design.json: design.json eco/design.json.patch
	mkdir -p $(@D)
	patch -s -o - design.json eco/design.json.patch > $@.part
	mv $@.part $@

# OpenROAD reads no database of laypnr's, so the start of the frozen comparison is
# read from the base's final DEF
$(ECO_DIR)/start.odb: eco/start_database.tcl $(FLOW_DIR)/final/asrc_slice.odb
	mkdir -p $(@D)
	$(OPENROAD) eco/start_database.tcl > $(ECO_DIR)/start.log 2>&1 || (tail -20 $(ECO_DIR)/start.log; exit 1)

# The last round's netlist against the base's final netlist, register by register
# (eqcheck --paired), scan paths included. eqcheck refuses linked paths and inputs in
# its own folder, so it runs in the real folder with its inputs in in/, and only its
# exit 0 passes.
ECO_EQUIVALENCE_DIR := $(CHECKS_DIR)/eco_equivalence
ECO_EQCHECK := eqcheck in/base.v in/eco.v --top asrc_slice $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES)) \
  --paired --clock clk --threads $(CHECK_THREADS) --wall 900 --report report.json --log eqcheck.log

.PHONY: eco-equivalence eco-equivalence-broken

$(CHECKS_DIR)/netlist/eco.v: $(ECO_FINAL_DIR)/asrc_slice.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/eco.log 2>&1 \
	  || (tail -20 $(@D)/eco.log; exit 1)

eco-equivalence: $(CHECKS_DIR)/netlist/final.v $(CHECKS_DIR)/netlist/eco.v
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	cp $(CHECKS_DIR)/netlist/final.v $(ECO_EQUIVALENCE_DIR)/in/base.v
	cp $(CHECKS_DIR)/netlist/eco.v $(ECO_EQUIVALENCE_DIR)/in/eco.v
	@cd $$(realpath $(ECO_EQUIVALENCE_DIR)) && start=$$(date +%s) && { $(ECO_EQCHECK) > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log; \
	  echo "equivalence of $(ECO_LAST) with the base: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0; }

# A copy of the round's netlist with one output bit and one scan link broken
eco-equivalence-broken: scripts/broken_inputs.py $(CHECKS_DIR)/netlist/final.v $(CHECKS_DIR)/netlist/eco.v
	rm -rf $(ECO_EQUIVALENCE_DIR)-broken
	mkdir -p $(ECO_EQUIVALENCE_DIR)-broken/in
	cp $(CHECKS_DIR)/netlist/final.v $(ECO_EQUIVALENCE_DIR)-broken/in/base.v
	python3 scripts/broken_inputs.py netlist --input $(CHECKS_DIR)/netlist/eco.v --chains $(SCAN_LISTING) \
	  --output $(ECO_EQUIVALENCE_DIR)-broken/in/eco.v
	@cd $$(realpath $(ECO_EQUIVALENCE_DIR)-broken) && $(CURDIR)/$(EXPECT_FAILURE) equivalence.log \
	  'NOT-EQUIVALENT' -- $(ECO_EQCHECK)

# The last round as a stage of the flow folder, so that the own checks run on it with
# CHECK_STAGE=eco and CLOCK_STAGE=eco
.PHONY: eco-stage eco-checks

eco-stage: $(ECO_FINAL_DIR)/asrc_slice.odb
	mkdir -p $(FLOW_DIR)/eco
	ln -sfn ../../eco/$(ECO_LAST)/asrc_slice.odb $(FLOW_DIR)/eco/asrc_slice.odb
	ln -sfn ../../eco/$(ECO_LAST)/asrc_slice.def $(FLOW_DIR)/eco/asrc_slice.def

eco-checks: eco-stage
	$(MAKE) -k check-floorplan scan-shift xcheck-netlist check-targets equivalence CHECK_STAGE=eco CLOCK_STAGE=eco
	$(MAKE) eco-clock-check
