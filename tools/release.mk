# Final netlists of a release against the one before, registers paired by name, scan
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

# Release 1.2's base, rebuilt from its own commit
# f677780 names release 1.2 but adds only records, so its build inputs are those of 3118767.
RELEASE_12_COMMIT := 3118767
RELEASE_12_DIR := build/release-1.2
RELEASE_12_DATABASE := $(RELEASE_12_DIR)/src/build/flow/final/asrc_slice.odb

.PHONY: release-1.2-base release-1.2-equivalence release-1.2-equivalence-broken

# The old tree's synthesis and layout scripts write to build/flow of their own tree
# whatever FLOW_DIR says, so the sub-make is given that folder. Naming it also overrides
# a FLOW_DIR on this command line, which would otherwise point the old flow at ours.
$(RELEASE_12_DATABASE): always
	@if [ "$$(cat $(RELEASE_12_DIR)/commit 2>/dev/null)" != $(RELEASE_12_COMMIT) ]; then \
	  git cat-file -e $(RELEASE_12_COMMIT)^{commit} || { echo "release 1.2: commit $(RELEASE_12_COMMIT) is not in this clone"; exit 1; }; \
	  echo "release 1.2: sources of $(RELEASE_12_COMMIT) in $(RELEASE_12_DIR)/src"; \
	  rm -rf $(RELEASE_12_DIR) && mkdir -p $(RELEASE_12_DIR)/src \
	  && git archive -o $(RELEASE_12_DIR)/src.tar $(RELEASE_12_COMMIT) \
	  && tar -xf $(RELEASE_12_DIR)/src.tar -C $(RELEASE_12_DIR)/src && rm $(RELEASE_12_DIR)/src.tar \
	  && echo $(RELEASE_12_COMMIT) > $(RELEASE_12_DIR)/commit; \
	fi
	$(MAKE) -C $(RELEASE_12_DIR)/src final FLOW_DIR=build/flow

release-1.2-base: $(RELEASE_12_DATABASE)

# Release 1.3's base against release 1.2's
RELEASE_13_DATABASE ?= $(FLOW_DIR)/final/asrc_slice.odb
RELEASE_12_EQUIVALENCE_DIR := $(CHECKS_DIR)/release_12_equivalence
RELEASE_12_EQUIVALENCE_BUDGET := 600

$(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.2.v: $(RELEASE_12_DATABASE) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@.part $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/release-1.2.log 2>&1 \
	  || (tail -20 $(@D)/release-1.2.log; exit 1)
	mv $@.part $@

# The candidate may be named on the command line, so its netlist follows a stamp of
# the database's name and content rather than its date.
$(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.sha: always
	@$(STAMP) $@ $(RELEASE_13_DATABASE)

$(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.v: $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.sha \
  scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$(RELEASE_13_DATABASE) NETLIST_OUT=$@.part $(LAYOUT_REPORT) scripts/write_netlist.tcl \
	  > $(@D)/release-1.3.log 2>&1 || (tail -20 $(@D)/release-1.3.log; exit 1)
	mv $@.part $@

# Both bases have the same 61 clock gates under the same names (release 1.1's 52 among
# them), so the gates are paired as cells like the flops (clock_gates: as_cells). That
# also proves each flop behind the same gate, which reading the gates as enables does
# not. The chains are stitched differently, so scan_out is taken off both netlists and
# scan_en is held at 0.
define release_12_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_outputs.py $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.2.v $(1)/in/release-1.2.v --port scan_out
	python3 scripts/drop_outputs.py $(2) $(1)/in/release-1.3.v --port scan_out
	python3 tools/release_job.py --out $(1)/job.yaml --golden in/release-1.2.v --candidate in/release-1.3.v \
	  --budget $(RELEASE_12_EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) --clock-gates as_cells \
	  $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES))
endef

release-1.2-equivalence: $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.2.v $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.v \
  scripts/drop_outputs.py tools/release_job.py
	$(call release_12_inputs,$(RELEASE_12_EQUIVALENCE_DIR)/run,$(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.v)
	@cd $$(realpath $(RELEASE_12_EQUIVALENCE_DIR)/run) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -5 run.log; \
	  echo "equivalence of release 1.3's base with release 1.2's: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' eqcheck.log; }

# A copy of the candidate's netlist with the two faults of release 1.1's broken case:
# the second pass-through stage of bit 5 and the sequencer's gated group_x[3]. With the
# gates paired as cells, the gated fault is decided too and must be named.
release-1.2-equivalence-broken: $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.2.v \
  $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.v scripts/broken_inputs.py scripts/drop_outputs.py tools/release_job.py
	rm -rf $(RELEASE_12_EQUIVALENCE_DIR)-broken
	mkdir -p $(RELEASE_12_EQUIVALENCE_DIR)-broken
	python3 scripts/broken_inputs.py registers --input $(RELEASE_12_EQUIVALENCE_DIR)/netlist/release-1.3.v \
	  --output $(RELEASE_12_EQUIVALENCE_DIR)-broken/release-1.3.v
	$(call release_12_inputs,$(RELEASE_12_EQUIVALENCE_DIR)-broken/run,$(RELEASE_12_EQUIVALENCE_DIR)-broken/release-1.3.v)
	@cd $$(realpath $(RELEASE_12_EQUIVALENCE_DIR)-broken/run) && $(CURDIR)/$(EXPECT_FAILURE) release-1.2-equivalence.log \
	  'Verdict: NOT-EQUIVALENT' 'difference for PO: u_pass_through\.second_data\[5\]' \
	  'difference for PO: u_sequencer\.group_x\[3\]' -- \
	  eqcheck --config job.yaml

# Start record of release 1.3, on release 1.2's base: the paths into and out of the
# SRAMs at 909 ps (laypnr), the scan crossings and the hold buffers on them (the
# floorplan check, which fails on release 1.2's crossings and is read here for its
# figures), and the hold buffers by kind
RELEASE_12_START_DIR := $(CHECKS_DIR)/release_12_start
RELEASE_12_FLOW := $(RELEASE_12_DIR)/src/build/flow

.PHONY: release-1.2-start

release-1.2-start: $(RELEASE_12_DATABASE) $(GRADE_SDC) scripts/sram_paths.tcl scripts/hold_buffers.tcl
	mkdir -p $(RELEASE_12_START_DIR)
	SRAM_DATABASE=$(RELEASE_12_DATABASE) SRAM_REVISION=grade SRAM_SDC=$(GRADE_SDC) \
	  SRAM_REPORT=$(RELEASE_12_START_DIR)/sram_paths.rpt $(LAYOUT_REPORT) scripts/sram_paths.tcl \
	  > $(RELEASE_12_START_DIR)/sram_paths.log 2>&1 || (tail -20 $(RELEASE_12_START_DIR)/sram_paths.log; exit 1)
	HOLD_DATABASE=$(RELEASE_12_DATABASE) HOLD_SPEF=$(RELEASE_12_FLOW)/final/asrc_slice.spef \
	  HOLD_REPORT=$(RELEASE_12_START_DIR)/hold_buffers.rpt HOLD_TABLE=$(RELEASE_12_START_DIR)/hold_buffers.csv \
	  $(LAYOUT_REPORT) scripts/hold_buffers.tcl > $(RELEASE_12_START_DIR)/hold_buffers.log 2>&1 \
	  || (tail -20 $(RELEASE_12_START_DIR)/hold_buffers.log; exit 1)
	python3 scripts/check_floorplan.py --def $(RELEASE_12_FLOW)/final/asrc_slice.def \
	  --floorplan-def $(RELEASE_12_FLOW)/floorplan/asrc_slice.def --chains $(RELEASE_12_FLOW)/place/scan_chains.txt \
	  --flow $(RELEASE_12_DIR)/src/flow $(addprefix --lef ,$(CHECKS_LEF)) > $(RELEASE_12_START_DIR)/scan.txt 2>&1; \
	  grep -A1 -E '^(PASS|FAIL) scan crossings' $(RELEASE_12_START_DIR)/scan.txt
	grep -q 'hold buffers on scan links' $(RELEASE_12_START_DIR)/scan.txt
	cat $(RELEASE_12_START_DIR)/sram_paths.rpt
