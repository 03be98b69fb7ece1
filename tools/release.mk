# Release 1.1's final netlist against release 1.0's, registers paired by name, scan
# held off. Included by the Makefile after eco.mk.

RELEASE_10_DIR ?= build/release-1.0
RELEASE_11_DATABASE ?= $(FLOW_DIR)/final/asrc_slice.odb
RELEASE_EQUIVALENCE_DIR := $(CHECKS_DIR)/release_equivalence
RELEASE_EQUIVALENCE_BUDGET := 600
RELEASE_CLOCK_GATES ?= as_enables

.PHONY: release-equivalence release-equivalence-broken

# Netlists of both final databases
$(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.0.v: $(RELEASE_10_DIR)/final/asrc_slice.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@.part $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/release-1.0.log 2>&1 \
	  || (tail -20 $(@D)/release-1.0.log; exit 1)
	mv $@.part $@

$(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.1.v: $(RELEASE_11_DATABASE) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@.part $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/release-1.1.log 2>&1 \
	  || (tail -20 $(@D)/release-1.1.log; exit 1)
	mv $@.part $@

# The chains are stitched by location and differ between the two layouts, so scan_out
# is taken off both netlists and scan_en is held at 0. The gated registers of 1.1 are
# clocked by the kit's ICG cells, which the job reads as load enables (clock_gates:
# as_enables) against 1.0's free clock. Read as cells (RELEASE_CLOCK_GATES=as_cells),
# the 52 new gates have no partner in 1.0 and the proof ends undecided (exit 2).
RELEASE_JOB = python3 tools/release_job.py --out $(1)/job.yaml --golden in/release-1.0.v --candidate in/release-1.1.v \
  --budget $(RELEASE_EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) --clock-gates $(RELEASE_CLOCK_GATES) \
  $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES))

define release_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_outputs.py $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.0.v $(1)/in/release-1.0.v --port scan_out
	python3 scripts/drop_outputs.py $(2) $(1)/in/release-1.1.v --port scan_out
	$(call RELEASE_JOB,$(1))
endef

release-equivalence: $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.0.v $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.1.v \
  scripts/drop_outputs.py tools/release_job.py
	$(call release_inputs,$(RELEASE_EQUIVALENCE_DIR)/run,$(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.1.v)
	@cd $$(realpath $(RELEASE_EQUIVALENCE_DIR)/run) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -5 run.log; \
	  echo "equivalence of release 1.1 with release 1.0: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0; }

# A copy of 1.1's netlist with two registers loading the wrong data: the second
# pass-through stage of bit 5 and the sequencer's gated group_x[3]. The ungated fault
# gives the counterexample at pass_out_data[5], and the gated one must be named among
# the points that differ.
release-equivalence-broken: $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.0.v \
  $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.1.v scripts/broken_inputs.py scripts/drop_outputs.py tools/release_job.py
	rm -rf $(RELEASE_EQUIVALENCE_DIR)-broken
	mkdir -p $(RELEASE_EQUIVALENCE_DIR)-broken
	python3 scripts/broken_inputs.py registers --input $(RELEASE_EQUIVALENCE_DIR)/netlist/release-1.1.v \
	  --output $(RELEASE_EQUIVALENCE_DIR)-broken/release-1.1.v
	$(call release_inputs,$(RELEASE_EQUIVALENCE_DIR)-broken/run,$(RELEASE_EQUIVALENCE_DIR)-broken/release-1.1.v)
	@cd $$(realpath $(RELEASE_EQUIVALENCE_DIR)-broken/run) && $(CURDIR)/$(EXPECT_FAILURE) equivalence.log \
	  'Verdict: NOT-EQUIVALENT' 'difference for PO: pass_out_data\[5\]' 'points that differ.*u_sequencer\.group_x\[3\]' -- \
	  eqcheck --config job.yaml
