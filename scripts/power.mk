# Power of release 1.0 by part and unit, and the load count of the register groups to be gated

POWER_DIR := build/power
POWER_RELEASE := 96b2536
# Folder of a release 1.0 rebuild: power/instances.tsv from its sign-off run and
# final/asrc_slice.def from its flow (make signoff on a clean checkout of the release)
POWER_INPUTS ?= build/release-1.0
POWER_TABLE := $(POWER_INPUTS)/power/instances.tsv
POWER_DEF := $(POWER_INPUTS)/final/asrc_slice.def
POWER_LAYOUT := --instances $(POWER_TABLE) --def $(POWER_DEF) $(addprefix --lef ,$(CHECKS_LEF))
POWER_RTL = $(shell git show $(POWER_RELEASE):design.json | python3 -c "import json, sys; print(' '.join(json.load(sys.stdin)['files']))")
POWER_BENCH := $(wildcard tb/models/*.sv) tb/asrc_slice_tb.sv
POWER_BROKEN := $(POWER_DIR)/broken

.PHONY: power-breakdown load-count power-broken power-classes power-classes-broken

power-breakdown:
	mkdir -p $(POWER_DIR)
	set -o pipefail; python3 scripts/power_breakdown.py $(POWER_LAYOUT) --parts $(POWER_DIR)/parts.tsv \
	  | tee $(POWER_DIR)/breakdown.txt

# The release's RTL, read from git, since rtl/ moves on
$(POWER_DIR)/release/.stamp:
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	for file in $(POWER_RTL); do git show $(POWER_RELEASE):$$file > $(@D)/$$file || exit 1; done
	touch $@

# The locked bench with the monitor bound into the release's top
$(POWER_DIR)/Vtb: $(POWER_DIR)/release/.stamp scripts/load_count.sv $(POWER_BENCH)
	verilator --binary --timing -j 4 --top-module asrc_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(POWER_DIR)/obj -o ../Vtb $(addprefix $(POWER_DIR)/release/,$(POWER_RTL)) \
	  $(POWER_BENCH) scripts/load_count.sv > $(POWER_DIR)/build.log 2>&1 \
	  || (grep %Error $(POWER_DIR)/build.log | head -20; exit 1)

load-count: $(POWER_DIR)/Vtb
	set -o pipefail; python3 scripts/load_count.py --binary $(POWER_DIR)/Vtb --folder $(POWER_DIR) $(POWER_LAYOUT) \
	  | tee $(POWER_DIR)/load_count.txt

# Broken inputs: a power table cut off in a line and one with a renamed column, a release
# RTL without a monitored register, a window with no clock edge, and a group whose enable
# misses its load condition
$(POWER_BROKEN)/rtl/.stamp: $(POWER_DIR)/release/.stamp
	rm -rf $(@D)
	mkdir -p $(POWER_BROKEN)
	cp -r $(POWER_DIR)/release/rtl $(@D)
	sed -i 's/\bskid_data\b/skid_payload/g' $(@D)/asrc_framer.sv
	grep -q skid_payload $(@D)/asrc_framer.sv
	touch $@

$(POWER_BROKEN)/load_count.sv: scripts/load_count.sv
	mkdir -p $(@D)
	sed 's/"sequencer.operands", u_sequencer.group_begin,/"sequencer.operands", 1'"'"'b0,/' $< > $@
	! cmp -s $< $@

$(POWER_BROKEN)/Vtb: $(POWER_DIR)/release/.stamp $(POWER_BROKEN)/load_count.sv $(POWER_BENCH)
	verilator --binary --timing -j 4 --top-module asrc_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(POWER_BROKEN)/obj -o ../Vtb $(addprefix $(POWER_DIR)/release/,$(POWER_RTL)) \
	  $(POWER_BENCH) $(POWER_BROKEN)/load_count.sv > $(POWER_BROKEN)/build.log 2>&1

power-broken: $(POWER_DIR)/Vtb $(POWER_BROKEN)/rtl/.stamp $(POWER_BROKEN)/Vtb
	head -c 3000000 $(POWER_TABLE) > $(POWER_BROKEN)/truncated.tsv
	sed '1s/leakage_w/static_w/' $(POWER_TABLE) > $(POWER_BROKEN)/renamed.tsv
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/truncated.log '^FAIL power breakdown: .*fields' -- \
	  python3 scripts/power_breakdown.py --instances $(POWER_BROKEN)/truncated.tsv --def $(POWER_DEF) \
	  $(addprefix --lef ,$(CHECKS_LEF))
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/renamed.log '^FAIL power breakdown: .*columns are' -- \
	  python3 scripts/power_breakdown.py --instances $(POWER_BROKEN)/renamed.tsv --def $(POWER_DEF) \
	  $(addprefix --lef ,$(CHECKS_LEF))
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/missing_signal.log '%Error.*skid_data' -- \
	  verilator --lint-only --timing --top-module asrc_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps $(addprefix $(POWER_BROKEN)/,$(POWER_RTL)) $(POWER_BENCH) scripts/load_count.sv
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/empty_window.log '^LOAD_COUNT_ERROR no clock edge' -- \
	  $(POWER_DIR)/Vtb +test=workload +period_ns=0.98 +load_count_from_ns=3000 +load_count_to_ns=3000
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/enable.log '^LOAD_COUNT_ERROR sequencer.operands changed' -- \
	  $(POWER_BROKEN)/Vtb +test=workload +period_ns=0.98 +load_count_from_ns=1527 +load_count_to_ns=10559

# Power by instance class of two layouts, each held to its sign-off's standard-cell total.
# A folder holds signoff/asrc_slice from a sign-off run and flow/final from the flow that
# made its layout: the current base, and the reference named on the command line (the
# start record of release 1.6 read release 1.4's base from its release run).
POWER_CLASS_BASE ?= build
power_class_inputs = --instances $(1)/signoff/asrc_slice/power/instances.tsv --def $(1)/flow/final/asrc_slice.def \
  --signoff-report $(1)/signoff/asrc_slice/report.json $(addprefix --lef ,$(CHECKS_LEF))

power-classes:
	@test -n "$(POWER_CLASS_REFERENCE)" || (echo "power-classes: set POWER_CLASS_REFERENCE to a folder with signoff/ and flow/"; exit 1)
	mkdir -p $(POWER_DIR)
	set -o pipefail; python3 scripts/power_breakdown.py $(call power_class_inputs,$(POWER_CLASS_REFERENCE)) \
	  --classes $(POWER_DIR)/classes-reference.csv | tee $(POWER_DIR)/classes-reference.txt
	set -o pipefail; python3 scripts/power_breakdown.py $(call power_class_inputs,$(POWER_CLASS_BASE)) \
	  --classes $(POWER_DIR)/classes-base.csv | tee $(POWER_DIR)/classes-base.txt

# Broken inputs: the base's power table cut off in a line and after a whole line, and a
# sign-off report whose total is 0.05 mW above the table's
power-classes-broken:
	mkdir -p $(POWER_BROKEN)/classes/signoff/asrc_slice/power $(POWER_BROKEN)/classes/flow
	ln -sfn $(abspath $(POWER_CLASS_BASE))/flow/final $(POWER_BROKEN)/classes/flow/final
	head -c 10000000 $(POWER_CLASS_BASE)/signoff/asrc_slice/power/instances.tsv \
	  > $(POWER_BROKEN)/classes/signoff/asrc_slice/power/instances.tsv
	cp $(POWER_CLASS_BASE)/signoff/asrc_slice/report.json $(POWER_BROKEN)/classes/signoff/asrc_slice/report.json
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/classes_cut.log '^FAIL power breakdown: .*fields, expected 6' -- \
	  python3 scripts/power_breakdown.py $(call power_class_inputs,$(POWER_BROKEN)/classes) \
	  --classes $(POWER_BROKEN)/classes_cut.csv
	head -n 200000 $(POWER_CLASS_BASE)/signoff/asrc_slice/power/instances.tsv \
	  > $(POWER_BROKEN)/classes/signoff/asrc_slice/power/instances.tsv
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/classes_short.log '^FAIL power breakdown: .*not in the power table' -- \
	  python3 scripts/power_breakdown.py $(call power_class_inputs,$(POWER_BROKEN)/classes) \
	  --classes $(POWER_BROKEN)/classes_short.csv
	cp $(POWER_CLASS_BASE)/signoff/asrc_slice/power/instances.tsv $(POWER_BROKEN)/classes/signoff/asrc_slice/power/instances.tsv
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); report['figures']['power_mw'] += 0.05; \
	  json.dump(report, open(sys.argv[2], 'w'))" $(POWER_CLASS_BASE)/signoff/asrc_slice/report.json \
	  $(POWER_BROKEN)/classes/signoff/asrc_slice/report.json
	@$(EXPECT_FAILURE) $(POWER_BROKEN)/classes_total.log '^FAIL power breakdown: the classes sum to' -- \
	  python3 scripts/power_breakdown.py $(call power_class_inputs,$(POWER_BROKEN)/classes) \
	  --classes $(POWER_BROKEN)/classes_total.csv
