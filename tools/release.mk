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

# Bases of earlier releases, rebuilt from their own commits
# f677780 names release 1.2 but adds only records, so its build inputs are those of 3118767.
# a6ef8f4 names release 1.4 but adds only records, so its build inputs are those of
# 36fcfe6, which are also release 1.3's.
RELEASE_12_COMMIT := 3118767
RELEASE_12_DIR := build/release-1.2
RELEASE_12_DATABASE := $(RELEASE_12_DIR)/src/build/flow/final/asrc_slice.odb
RELEASE_14_COMMIT := 36fcfe6
RELEASE_14_DIR := build/release-1.4
RELEASE_14_DATABASE := $(RELEASE_14_DIR)/src/build/flow/final/asrc_slice.odb
RELEASE_THREADS ?= 4

.PHONY: release-1.2-base release-1.2-equivalence release-1.2-equivalence-broken release-1.4-base

# The old tree's synthesis and layout scripts write to build/flow of their own tree
# whatever FLOW_DIR says, so the sub-make is given that folder. Naming it also overrides
# a FLOW_DIR on this command line, which would otherwise point the old flow at ours.
# The old clock tree, routing and final stages ask for eight threads, and the unpacked
# copy is set to RELEASE_THREADS so that a rebuild can run beside other jobs. The
# thread count may move cells and wires, but not the netlist's function.
define release_sources
	@commit=$(RELEASE_$(subst .,,$(1))_COMMIT); folder=build/release-$(1); \
	if [ "$$(cat $$folder/commit 2>/dev/null)" != "$$commit $(RELEASE_THREADS)" ]; then \
	  git cat-file -e $$commit^{commit} || { echo "release $(1): commit $$commit is not in this clone"; exit 1; }; \
	  echo "release $(1): sources of $$commit in $$folder/src"; \
	  rm -rf $$folder && mkdir -p $$folder/src \
	  && git archive -o $$folder/src.tar $$commit \
	  && tar -xf $$folder/src.tar -C $$folder/src && rm $$folder/src.tar \
	  && sed -i 's/^set_thread_count [0-9]*$$/set_thread_count $(RELEASE_THREADS)/' $$folder/src/flow/*.tcl \
	    $$folder/src/tools/synth.tcl \
	  && echo "$$commit $(RELEASE_THREADS)" > $$folder/commit; \
	fi
endef

build/release-%/src/build/flow/final/asrc_slice.odb: always
	$(call release_sources,$*)
	$(MAKE) -C build/release-$*/src final FLOW_DIR=build/flow

build/release-%/src/build/flow/synth/asrc_slice.v: always
	$(call release_sources,$*)
	$(MAKE) -C build/release-$*/src synth FLOW_DIR=build/flow

release-1.2-base: $(RELEASE_12_DATABASE)
release-1.4-base: $(RELEASE_14_DATABASE)

# Release 1.3's base against release 1.2's. Release 1.3's build inputs are release 1.4's,
# so its base is the one that release-1.4-base rebuilds.
RELEASE_13_DATABASE ?= $(RELEASE_14_DATABASE)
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

# Release 1.5's collar registers and their clock gates. The RTL names each shadow bit
# shadow[n] in its wrapper, and synthesis and layout keep the names.
COLLAR_REGISTERS := '\.shadow\[[0-9]+\]\$$'
COLLAR_REGISTER_COUNT := 768
COLLAR_GATES := '\.u_collar_gate\.u_icg$$'
COLLAR_GATE_COUNT := 9

# The shadow registers have no partner in release 1.4, and a paired proof leaves every
# point behind an unpaired register undecided, even where scan_mode at 0 masks it. So
# each shadow flop is taken out of the candidate and its output driven by an input of
# its own name, which the golden gets too and never reads, and the collar gates that
# clock only those flops go with them. The proof then holds whatever the shadows hold.
cut_collars = python3 scripts/cut_registers.py $(1) $(2) --cut $(COLLAR_REGISTERS) --cuts $(COLLAR_REGISTER_COUNT) \
  --drop $(COLLAR_GATES) --drops $(COLLAR_GATE_COUNT) --other $(3) $(4)

# Release 1.5's base against release 1.4's
RELEASE_15_NETLIST ?= $(CHECKS_DIR)/netlist/final.v
RELEASE_14_EQUIVALENCE_DIR := $(CHECKS_DIR)/release14_equivalence
RELEASE_14_EQUIVALENCE_BUDGET := 600

.PHONY: release-1.4-equivalence release-1.4-equivalence-broken

$(RELEASE_14_EQUIVALENCE_DIR)/netlist/release-1.4.v: $(RELEASE_14_DATABASE) scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@.part $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/release-1.4.log 2>&1 \
	  || (tail -20 $(@D)/release-1.4.log; exit 1)
	mv $@.part $@

# Both bases have release 1.4's 61 clock gates under the same names, paired as cells.
# The chains differ, so scan_out is taken off both, and scan_mode and scan_en are held
# at 0.
define release_14_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 scripts/drop_outputs.py $(RELEASE_14_EQUIVALENCE_DIR)/netlist/release-1.4.v $(1)/release-1.4.v --port scan_out
	python3 scripts/drop_outputs.py $(2) $(1)/release-1.5.v --port scan_out
	$(call cut_collars,$(1)/release-1.5.v,$(1)/in/release-1.5.v,$(1)/release-1.4.v,$(1)/in/release-1.4.v)
	python3 tools/release_job.py --out $(1)/job.yaml --golden in/release-1.4.v --candidate in/release-1.5.v \
	  --budget $(RELEASE_14_EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) --clock-gates as_cells \
	  --constants scan_mode=0,scan_en=0 $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES))
endef

release-1.4-equivalence: $(RELEASE_14_EQUIVALENCE_DIR)/netlist/release-1.4.v $(RELEASE_15_NETLIST) \
  scripts/drop_outputs.py scripts/cut_registers.py tools/release_job.py
	$(call release_14_inputs,$(RELEASE_14_EQUIVALENCE_DIR)/run,$(RELEASE_15_NETLIST))
	@cd $$(realpath $(RELEASE_14_EQUIVALENCE_DIR)/run) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.log || tail -5 run.log; \
	  echo "equivalence of release 1.5's base with release 1.4's: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' eqcheck.log; }

# A copy of the candidate with release 1.1's two faults (bit 5 of the pass-through skips
# its first stage, the sequencer's gated group_x[3] loads group_x[4]'s data) and a
# register that reads a collar: bit 6 of the pass-through's second stage loads lane 0's
# even-bank shadow bit 0. The last must show although the shadows are cut to inputs.
release-1.4-equivalence-broken: $(RELEASE_14_EQUIVALENCE_DIR)/netlist/release-1.4.v $(RELEASE_15_NETLIST) \
  scripts/broken_inputs.py scripts/drop_outputs.py scripts/cut_registers.py tools/release_job.py
	rm -rf $(RELEASE_14_EQUIVALENCE_DIR)-broken
	mkdir -p $(RELEASE_14_EQUIVALENCE_DIR)-broken
	python3 scripts/broken_inputs.py registers --input $(RELEASE_15_NETLIST) \
	  --output $(RELEASE_14_EQUIVALENCE_DIR)-broken/registers.v
	python3 scripts/broken_inputs.py collar-reader --input $(RELEASE_14_EQUIVALENCE_DIR)-broken/registers.v \
	  --output $(RELEASE_14_EQUIVALENCE_DIR)-broken/release-1.5.v
	$(call release_14_inputs,$(RELEASE_14_EQUIVALENCE_DIR)-broken/run,$(RELEASE_14_EQUIVALENCE_DIR)-broken/release-1.5.v)
	@cd $$(realpath $(RELEASE_14_EQUIVALENCE_DIR)-broken/run) && $(CURDIR)/$(EXPECT_FAILURE) release-1.4-equivalence.log \
	  'Verdict: NOT-EQUIVALENT' 'difference for PO: u_pass_through\.second_data\[5\]' \
	  'difference for PO: u_pass_through\.second_data\[6\]' 'difference for PO: u_sequencer\.group_x\[3\]' -- \
	  eqcheck --config job.yaml

# Release 1.5's RTL against release 1.4's, scan_mode and scan_en at 0
# eqcheck takes an RTL only as the golden (a word-level reference), and refuses one as
# the candidate (exit 3, parameters on an instance). The two RTLs therefore meet through
# their synthesized netlists, each proven against both: its own RTL in every mode, and
# the other release's with scan held off. Registers are free here, as in the RTL check,
# so the shadow registers need no partner.
RTL_RELEASE_DIR := $(CHECKS_DIR)/rtl_release_equivalence
RTL_RELEASE_BUDGET := 900
RELEASE_15_SYNTH_DIR ?= $(FLOW_DIR)/synth
RELEASE_14_SYNTH_DIR := $(RELEASE_14_DIR)/src/build/flow/synth
RELEASE_14_RTL = $(addprefix $(RTL_RELEASE_DIR)/release-1.4/,$(shell git show $(RELEASE_14_COMMIT):design.json \
  | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))"))
RELEASE_LIBRARIES = $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES))
comma := ,

.PHONY: rtl-release-equivalence rtl-release-equivalence-broken

# Release 1.4's RTL from its commit, so that no old source is kept in the tree
$(RTL_RELEASE_DIR)/release-1.4/commit: always
	@if [ "$$(cat $@ 2>/dev/null)" != $(RELEASE_14_COMMIT) ]; then \
	  rm -rf $(@D) && mkdir -p $(@D)/rtl \
	  && for file in $(patsubst $(RTL_RELEASE_DIR)/release-1.4/%,%,$(RELEASE_14_RTL)); do \
	    git show $(RELEASE_14_COMMIT):$$file > $(@D)/$$file || exit 1; done \
	  && echo $(RELEASE_14_COMMIT) > $@; \
	fi

# References of both RTLs and the synthesized netlists with their stages, in one folder
# for every job. $(1) is the folder, $(2) release 1.5's synthesis folder.
define rtl_release_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	gatesyn ref --top asrc_slice $(RELEASE_LIBRARIES) --findings $(1)/in/rtl-1.4.findings -o $(1)/in/rtl-1.4.v \
	  $(RELEASE_14_RTL) > $(1)/reference-1.4.log 2>&1 || (tail -20 $(1)/reference-1.4.log; exit 1)
	gatesyn ref --top asrc_slice $(RELEASE_LIBRARIES) --findings $(1)/in/rtl-1.5.findings -o $(1)/in/rtl-1.5.v \
	  $(CHECK_RTL) > $(1)/reference-1.5.log 2>&1 || (tail -20 $(1)/reference-1.5.log; exit 1)
	cp $(RELEASE_14_SYNTH_DIR)/asrc_slice.v $(1)/in/netlist-1.4.v
	cp -r $(RELEASE_14_SYNTH_DIR)/stages $(1)/in/stages-1.4
	cp $(2)/asrc_slice.v $(1)/in/netlist-1.5.v
	cp -r $(2)/stages $(1)/in/stages-1.5
endef

# One job: $(1) folder, $(2) golden RTL's release, $(3) netlist's release, $(4) constants
rtl_release_job = python3 tools/release_job.py --out $(1)/job_$(3)_$(2).yaml --golden in/rtl-$(2).v \
  --reference in/rtl-$(2).v.boxes --candidate in/netlist-$(3).v --hints in/stages-$(3) --name $(3)_$(2) \
  --constants '$(4)' --budget $(RTL_RELEASE_BUDGET) --threads $(CHECK_THREADS) $(RELEASE_LIBRARIES)

rtl-release-equivalence: $(RTL_RELEASE_DIR)/release-1.4/commit $(RELEASE_14_SYNTH_DIR)/asrc_slice.v \
  $(RELEASE_15_SYNTH_DIR)/asrc_slice.v $(CHECK_RTL) tools/release_job.py
	$(call rtl_release_inputs,$(RTL_RELEASE_DIR)/run,$(RELEASE_15_SYNTH_DIR))
	$(call rtl_release_job,$(RTL_RELEASE_DIR)/run,1.4,1.5,scan_mode=0$(comma)scan_en=0)
	$(call rtl_release_job,$(RTL_RELEASE_DIR)/run,1.5,1.4,scan_mode=0$(comma)scan_en=0)
	$(call rtl_release_job,$(RTL_RELEASE_DIR)/run,1.5,1.5,)
	$(call rtl_release_job,$(RTL_RELEASE_DIR)/run,1.4,1.4,)
	@cd $$(realpath $(RTL_RELEASE_DIR)/run) && failed=0 && for job in 1.5_1.4 1.4_1.5 1.5_1.5 1.4_1.4; do \
	  start=$$(date +%s); eqcheck --config job_$$job.yaml > run_$$job.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck_$$job.log || tail -5 run_$$job.log; \
	  echo "release $${job%_*} netlist against release $${job#*_} RTL: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q 'Verdict: EQUIVALENT' eqcheck_$$job.log || failed=1; \
	done; test $$failed -eq 0

# Release 1.5's RTL with the history banks' read-data select swapped, so that they read
# the shadow register at scan_mode 0, synthesized by the flow's script. Against release
# 1.4's RTL the lanes must then differ.
RTL_RELEASE_BROKEN := $(RTL_RELEASE_DIR)-broken

rtl-release-equivalence-broken: $(RTL_RELEASE_DIR)/release-1.4/commit $(RELEASE_14_SYNTH_DIR)/asrc_slice.v \
  $(CHECK_RTL) tools/synth.tcl scripts/broken_inputs.py tools/release_job.py
	rm -rf $(RTL_RELEASE_BROKEN)
	python3 scripts/broken_inputs.py collar-rtl --input rtl --output $(RTL_RELEASE_BROKEN)/rtl
	gatesyn -e "set synth_dir $(RTL_RELEASE_BROKEN)/synth" \
	  "set rtl_files {$(patsubst rtl/%,$(RTL_RELEASE_BROKEN)/rtl/%,$(CHECK_RTL))}" "source tools/synth.tcl" \
	  > $(RTL_RELEASE_BROKEN)/synth.log 2>&1 || (tail -20 $(RTL_RELEASE_BROKEN)/synth.log; exit 1)
	$(call rtl_release_inputs,$(RTL_RELEASE_BROKEN)/run,$(RTL_RELEASE_BROKEN)/synth)
	$(call rtl_release_job,$(RTL_RELEASE_BROKEN)/run,1.4,1.5,scan_mode=0$(comma)scan_en=0)
	@cd $$(realpath $(RTL_RELEASE_BROKEN)/run) && $(CURDIR)/$(EXPECT_FAILURE) rtl-release-equivalence.log \
	  'Verdict: NOT-EQUIVALENT' 'difference for PO: g_lane' -- \
	  eqcheck --config job_1.5_1.4.yaml
