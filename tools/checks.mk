# Checks that run laypnr, poppy, gatesyn and eqcheck, with their broken inputs

CHECK_THREADS := 4
POPPY := poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
LAYOUT_REPORT := laypnr -exit
KIT_MODELS := $(CHECKS_KIT)/verilog/stdcell
KIT_RVT_MODELS := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
SRAM_MODELS := tb/models/fakeram7_256x32.sv tb/models/fakeram_256x128.sv
SLOW_LIBRARIES := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib SIMPLE_%_SS_nldm_211120.lib.gz,\
  $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_$(subst %,$(flavour),$(group))))
MACRO_LIBRARIES := $(CHECKS_KIT)/lib/NLDM/fakeram7_256x32.lib $(CHECKS_KIT)/lib/NLDM/fakeram_256x128.lib

.PHONY: scan-shift xcheck equivalence checks checks-broken scan-shift-broken xcheck-broken equivalence-broken \
  xcheck-netlist xcheck-netlist-broken

checks: check-floorplan scan-shift collar-sim xcheck check-targets equivalence
checks-broken: check-floorplan-broken scan-shift-broken collar-sim-broken xcheck-broken xcheck-netlist-broken \
  check-targets-broken equivalence-broken

# Netlist and clock report of a layout stage
$(CHECKS_DIR)/netlist/%.v: $(FLOW_DIR)/%/asrc_slice.odb scripts/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_DATABASE=$< NETLIST_OUT=$@ $(LAYOUT_REPORT) scripts/write_netlist.tcl > $(@D)/$*.log 2>&1 \
	  || (tail -20 $(@D)/$*.log; exit 1)

$(CHECKS_DIR)/clock/%.rpt: $(FLOW_DIR)/%/asrc_slice.odb scripts/clock_report.tcl
	mkdir -p $(@D)
	CLOCK_STAGE=$* CLOCK_REPORT=$@ $(LAYOUT_REPORT) scripts/clock_report.tcl > $(@D)/$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(@D)/$*.log; exit 1)

# Scan shift on the stitched netlist, four-state, with the kit's cell models. The kit
# models RVT alone, so the LVT and SLVT cells get renamed copies.
SCAN_DIR := $(CHECKS_DIR)/scan_shift
SCAN_SOURCES = $(KIT_RVT_MODELS) $(SCAN_DIR)/models/*.v $(SRAM_MODELS)

$(SCAN_DIR)/models/stamp: $(KIT_RVT_MODELS)
	mkdir -p $(@D)
	for model in $(KIT_RVT_MODELS); do \
	  for flavour in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
	  done; \
	done
	touch $@

$(SCAN_DIR)/scan_chains.svh: scripts/scan_chain_table.py $(SCAN_LISTING) $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/scan_chain_table.py --chains $(SCAN_LISTING) --netlist $(CHECK_NETLIST) --out $@

scan-shift: $(SCAN_DIR)/models/stamp $(SCAN_DIR)/scan_chains.svh $(CHECK_NETLIST) tb/asrc_scan_shift_tb.sv
	$(POPPY) --top asrc_scan_shift_tb -nospecify +incdir+$(SCAN_DIR) $(SCAN_SOURCES) $(CHECK_NETLIST) \
	  tb/asrc_scan_shift_tb.sv > $(SCAN_DIR)/$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|SCAN)' $(SCAN_DIR)/$(CHECK_STAGE).log; \
	  test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(CHECK_STAGE).log

$(BROKEN_DIR)/scan_chains.svh: scripts/scan_chain_table.py $(SCAN_LISTING) $(BROKEN_DIR)/asrc_slice.v
	python3 scripts/scan_chain_table.py --chains $(SCAN_LISTING) --netlist $(BROKEN_DIR)/asrc_slice.v --out $@ > /dev/null

scan-shift-broken: $(SCAN_DIR)/models/stamp $(BROKEN_DIR)/scan_chains.svh $(BROKEN_DIR)/asrc_slice.v
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/scan_shift.log '^FAIL chain 3' '^SCAN SHIFT FAIL' -- \
	  $(POPPY) --top asrc_scan_shift_tb -nospecify +incdir+$(BROKEN_DIR) $(SCAN_SOURCES) $(BROKEN_DIR)/asrc_slice.v \
	  tb/asrc_scan_shift_tb.sv

# Control outputs known after reset, on the RTL from unknown registers
XCHECK_DIR := $(CHECKS_DIR)/xcheck

xcheck: $(CHECK_RTL) tb/asrc_slice_xcheck_tb.sv
	mkdir -p $(XCHECK_DIR)
	$(POPPY) --top asrc_slice_xcheck_tb --seed 1 $(CHECK_RTL) $(wildcard tb/models/*.sv) tb/asrc_slice_xcheck_tb.sv \
	  > $(XCHECK_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|XCHECK)' $(XCHECK_DIR)/rtl.log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/rtl.log

xcheck-broken: $(BROKEN_DIR)/rtl/asrc_packer.sv tb/asrc_slice_xcheck_tb.sv
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/xcheck.log '^FAIL control outputs' '^XCHECK FAIL' -- \
	  $(POPPY) --top asrc_slice_xcheck_tb --seed 1 $(patsubst rtl/%,$(BROKEN_DIR)/rtl/%,$(CHECK_RTL)) \
	  $(wildcard tb/models/*.sv) tb/asrc_slice_xcheck_tb.sv

# The same on a routed netlist, with the cell and SRAM models of the scan shift. The
# netlist is renamed and wrapped under the RTL's name (tb/asrc_slice_routed_wrapper.sv),
# and the bench's package comes from the RTL.
XCHECK_NETLIST_SOURCES = $(SCAN_SOURCES) rtl/asrc_pkg.sv tb/asrc_slice_routed_wrapper.sv
routed_module = sed 's/^module asrc_slice (/module asrc_slice_routed (/' $(1) > $(2).part && \
  grep -q '^module asrc_slice_routed (' $(2).part && mv $(2).part $(2)

$(XCHECK_DIR)/$(CHECK_STAGE).v: $(CHECK_NETLIST)
	mkdir -p $(@D)
	$(call routed_module,$<,$@)

xcheck-netlist: $(SCAN_DIR)/models/stamp $(XCHECK_DIR)/$(CHECK_STAGE).v rtl/asrc_pkg.sv tb/asrc_slice_routed_wrapper.sv \
  tb/asrc_slice_xcheck_tb.sv
	$(POPPY) --top asrc_slice_xcheck_tb --seed 1 -nospecify $(XCHECK_NETLIST_SOURCES) $(XCHECK_DIR)/$(CHECK_STAGE).v \
	  tb/asrc_slice_xcheck_tb.sv > $(XCHECK_DIR)/$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|XCHECK)' $(XCHECK_DIR)/$(CHECK_STAGE).log; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/$(CHECK_STAGE).log

$(BROKEN_DIR)/xcheck/$(CHECK_STAGE).v: scripts/broken_inputs.py $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py reset --input $(CHECK_NETLIST) --output $@.broken
	$(call routed_module,$@.broken,$@)

xcheck-netlist-broken: $(SCAN_DIR)/models/stamp $(BROKEN_DIR)/xcheck/$(CHECK_STAGE).v rtl/asrc_pkg.sv \
  tb/asrc_slice_routed_wrapper.sv tb/asrc_slice_xcheck_tb.sv
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/xcheck/xcheck_$(CHECK_STAGE).log '^FAIL control outputs' '^XCHECK FAIL' -- \
	  $(POPPY) --top asrc_slice_xcheck_tb --seed 1 -nospecify $(XCHECK_NETLIST_SOURCES) \
	  $(BROKEN_DIR)/xcheck/$(CHECK_STAGE).v tb/asrc_slice_xcheck_tb.sv

# Equivalence of the stitched netlist and the RTL, scan held off and its outputs taken
# away on both sides. eqcheck refuses linked paths and inputs in its own folder, so it
# runs in the real folder with its inputs in in/, and only its exit 0 passes.
EQUIVALENCE_DIR := $(CHECKS_DIR)/equivalence
EQUIVALENCE_BUDGET := 600

define equivalence_inputs
	rm -rf $(1)/in
	mkdir -p $(1)/in
	gatesyn ref --top asrc_slice $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(CHECK_RTL) > $(1)/reference.log 2>&1 \
	  || (tail -20 $(1)/reference.log; exit 1)
	python3 scripts/drop_outputs.py $(2) $(1)/in/netlist.v --port scan_out
	cp -r $(FLOW_DIR)/synth/stages $(1)/in/stages
	python3 tools/equivalence_job.py --out $(1)/job.yaml --budget $(EQUIVALENCE_BUDGET) --threads $(CHECK_THREADS) \
	  $(addprefix --lib ,$(SLOW_LIBRARIES) $(MACRO_LIBRARIES))
endef

equivalence: $(CHECK_NETLIST) $(CHECK_RTL) tools/equivalence_job.py
	$(call equivalence_inputs,$(EQUIVALENCE_DIR),$(CHECK_NETLIST))
	@cd $$(realpath $(EQUIVALENCE_DIR)) && start=$$(date +%s) && { eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log; \
	  echo "equivalence of the $(CHECK_STAGE) netlist: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0; }

equivalence-broken: $(BROKEN_DIR)/asrc_slice.v $(CHECK_RTL) tools/equivalence_job.py
	$(call equivalence_inputs,$(BROKEN_DIR)/equivalence,$(BROKEN_DIR)/asrc_slice.v)
	@cd $$(realpath $(BROKEN_DIR)/equivalence) && $(CURDIR)/$(EXPECT_FAILURE) equivalence.log \
	  'Verdict: NOT-EQUIVALENT' 'difference for PO: pass_out_data\[5\]' -- \
	  eqcheck --config job.yaml

# Hold buffers of the three revisions by the kind of end they pad, the base held to its
# targets. The ECO revisions' folders are set in files read after this one, so each
# report depends on a stamp of its inputs, which the recipe writes.
HOLD_DIR := $(CHECKS_DIR)/hold_buffers
HOLD_BASE ?= $(FLOW_DIR)/final
HOLD_ECO ?= $(ECO_FINAL_DIR)
HOLD_GRADE ?= $(GRADE_FINAL_DIR)
HOLD_TARGETS := --total-max 1700 --scan-max 500 --sram-max 495 --functional-max 500 --hold-min 7.3 --cell-power-max 25.0
HOLD_SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/asrc_slice/report.json
HOLD_CHECK := python3 scripts/check_hold_buffers.py $(HOLD_TARGETS)

define hold_report
$(HOLD_DIR)/$(1).sha: always
	@$$(STAMP) $$@ scripts/hold_buffers.tcl grade/common.tcl $$(FLOW_COMMON) $$($(2))/asrc_slice.odb \
	  $$($(2))/asrc_slice.spef

$(HOLD_DIR)/$(1).csv: $(HOLD_DIR)/$(1).sha
	rm -f $$@ $(HOLD_DIR)/$(1).rpt
	HOLD_DATABASE=$$($(2))/asrc_slice.odb HOLD_SPEF=$$($(2))/asrc_slice.spef HOLD_REPORT=$(HOLD_DIR)/$(1).rpt \
	  HOLD_TABLE=$$@.part $$(LAYOUT_REPORT) scripts/hold_buffers.tcl > $(HOLD_DIR)/$(1).log 2>&1 \
	  || (tail -20 $(HOLD_DIR)/$(1).log; exit 1)
	mv $$@.part $$@
endef

$(eval $(call hold_report,base,HOLD_BASE))
$(eval $(call hold_report,eco,HOLD_ECO))
$(eval $(call hold_report,grade,HOLD_GRADE))

.PHONY: hold-buffers hold-buffers-broken

hold-buffers: $(HOLD_DIR)/base.csv $(HOLD_DIR)/eco.csv $(HOLD_DIR)/grade.csv scripts/check_hold_buffers.py
	$(HOLD_CHECK) --base $(HOLD_DIR)/base.csv --revision eco=$(HOLD_DIR)/eco.csv --revision grade=$(HOLD_DIR)/grade.csv \
	  --signoff-report $(HOLD_SIGNOFF_REPORT)

$(BROKEN_DIR)/hold_buffers.csv: scripts/broken_inputs.py $(HOLD_DIR)/base.csv
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py hold-csv --input $(HOLD_DIR)/base.csv --output $@

$(BROKEN_DIR)/signoff_report.json: scripts/broken_inputs.py $(HOLD_SIGNOFF_REPORT)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py signoff-report --input $(HOLD_SIGNOFF_REPORT) --output $@

hold-buffers-broken: $(BROKEN_DIR)/hold_buffers.csv $(BROKEN_DIR)/signoff_report.json scripts/check_hold_buffers.py
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/check_hold_buffers.log '^FAIL base scan_link' '^FAIL base functional' \
	  '^FAIL base table: no row of kind sram_pin' '^FAIL base FF hold' '^FAIL base standard-cell power' \
	  '^HOLD BUFFERS FAIL' -- \
	  $(HOLD_CHECK) --base $(BROKEN_DIR)/hold_buffers.csv --signoff-report $(BROKEN_DIR)/signoff_report.json
