# Floorplan, scan and target checks that need no tool of the flow, with their broken inputs

# tools/checks.mk uses these variables, so the Makefile includes this file first

FLOW_DIR ?= build/flow
CHECKS_DIR := build/checks
CHECKS_KIT := $(FLOW_HOME)/platforms/asap7
CHECKS_LEF := $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(CHECKS_KIT)/lef/fakeram7_256x32.lef $(CHECKS_KIT)/lef/fakeram_256x128.lef
CHECK_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# Continuous integration checks the placed design, and the sign-off run gives
# CHECK_STAGE=final and CLOCK_STAGE=final
stage_database = $(FLOW_DIR)/$(1)/asrc_slice.odb
CHECK_STAGE ?= place
CLOCK_STAGE ?= cts

CHECK_DEF := $(FLOW_DIR)/$(CHECK_STAGE)/asrc_slice.def
CHECK_NETLIST := $(CHECKS_DIR)/netlist/$(CHECK_STAGE).v
CLOCK_REPORT := $(CHECKS_DIR)/clock/$(CLOCK_STAGE).rpt
FLOORPLAN_DEF := $(FLOW_DIR)/floorplan/asrc_slice.def
SYNTH_NETLIST := $(FLOW_DIR)/synth/asrc_slice.v
SCAN_LISTING := $(FLOW_DIR)/place/scan_chains.txt
BROKEN_DIR := $(CHECKS_DIR)/broken
EXPECT_FAILURE := scripts/expect_failure.sh

.PHONY: check-floorplan check-targets check-floorplan-broken check-targets-broken

# Floorplan, pins, macros, scan chains and routing layers, in continuous integration
check-floorplan: $(call stage_database,$(CHECK_STAGE))
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --chains $(SCAN_LISTING) --flow flow $(addprefix --lef ,$(CHECKS_LEF))

# Threshold flavours, cell count, pass-through stages, outline, clock skew and latency
check-targets: $(call stage_database,$(CHECK_STAGE)) $(CHECK_NETLIST) $(CLOCK_REPORT)
	python3 scripts/check_targets.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) --synth $(SYNTH_NETLIST) \
	  --netlist $(CHECK_NETLIST) --clock-report $(CLOCK_REPORT) $(addprefix --lef ,$(CHECKS_LEF))

# Broken inputs
$(BROKEN_DIR)/asrc_slice.def: scripts/broken_inputs.py $(call stage_database,place)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py def --input $(FLOW_DIR)/place/asrc_slice.def --chains $(SCAN_LISTING) --output $@

$(BROKEN_DIR)/floorplan.def: scripts/broken_inputs.py $(call stage_database,floorplan)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py floorplan --input $(FLOORPLAN_DEF) --output $@

$(BROKEN_DIR)/flow/place.tcl: scripts/broken_inputs.py $(wildcard flow/*.tcl)
	python3 scripts/broken_inputs.py flow --input flow --output $(@D)

$(BROKEN_DIR)/flavours.def: scripts/broken_inputs.py $(call stage_database,$(CHECK_STAGE))
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py flavours --input $(CHECK_DEF) --output $@

$(BROKEN_DIR)/asrc_slice.v: scripts/broken_inputs.py $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py netlist --input $(CHECK_NETLIST) --chains $(SCAN_LISTING) --output $@

$(BROKEN_DIR)/rtl/asrc_packer.sv: scripts/broken_inputs.py $(CHECK_RTL)
	python3 scripts/broken_inputs.py rtl --input rtl --output $(@D)

$(BROKEN_DIR)/scan_chains.txt: scripts/broken_inputs.py $(SCAN_LISTING)
	mkdir -p $(@D)
	python3 scripts/broken_inputs.py chains --input $(SCAN_LISTING) --output $@

check-floorplan-broken: $(BROKEN_DIR)/asrc_slice.def $(BROKEN_DIR)/floorplan.def $(BROKEN_DIR)/flow/place.tcl \
  $(BROKEN_DIR)/scan_chains.txt
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/check_floorplan.log '^FAIL utilization' '^FAIL outline' '^FAIL lane macros' \
	  '^FAIL pass-through pins' '^FAIL scan chain 3' '^FAIL scan chain ends: chain 5 starts on .*u_collar_gate' '^FAIL routing layers' -- \
	  python3 scripts/check_floorplan.py --def $(BROKEN_DIR)/asrc_slice.def --floorplan-def $(BROKEN_DIR)/floorplan.def \
	  --chains $(SCAN_LISTING) --flow $(BROKEN_DIR)/flow $(addprefix --lef ,$(CHECKS_LEF))
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/check_crossings.log '^FAIL scan crossings' -- \
	  python3 scripts/check_floorplan.py --def $(CHECK_DEF) --floorplan-def $(FLOORPLAN_DEF) \
	  --chains $(BROKEN_DIR)/scan_chains.txt --flow flow $(addprefix --lef ,$(CHECKS_LEF))

# The placed database has no clock tree, so its clock report stands for a bad one
check-targets-broken: $(BROKEN_DIR)/flavours.def $(BROKEN_DIR)/floorplan.def $(BROKEN_DIR)/asrc_slice.v \
  $(CHECKS_DIR)/clock/place.rpt
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/check_targets.log '^FAIL SLVT share' '^FAIL pass-through stages' '^FAIL outline' \
	  '^FAIL clock tree' '^FAIL clock skew' -- \
	  python3 scripts/check_targets.py --def $(BROKEN_DIR)/flavours.def --floorplan-def $(BROKEN_DIR)/floorplan.def \
	  --synth $(SYNTH_NETLIST) --netlist $(BROKEN_DIR)/asrc_slice.v --clock-report $(CHECKS_DIR)/clock/place.rpt \
	  $(addprefix --lef ,$(CHECKS_LEF))

# The three databases against release 1.3's stage stamps and final DEFs
DATABASE_TABLE := runs/databases-1.3.txt

.PHONY: databases-check databases-check-broken

databases-check: scripts/database_digest.py $(DATABASE_TABLE)
	python3 scripts/database_digest.py --build build --check $(DATABASE_TABLE)

databases-check-broken: scripts/database_digest.py $(DATABASE_TABLE)
	mkdir -p $(BROKEN_DIR)
	sed '/eco\/round1\/asrc_slice.def/s/^./0/' $(DATABASE_TABLE) > $(BROKEN_DIR)/databases.txt
	@$(EXPECT_FAILURE) $(BROKEN_DIR)/databases_check.log '^FAIL differs: eco/round1/asrc_slice.def' '^DATABASES FAIL' -- \
	  python3 scripts/database_digest.py --build build --check $(BROKEN_DIR)/databases.txt
