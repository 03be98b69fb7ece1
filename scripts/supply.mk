# Supply wiring of the ECO rounds against the routed base, and its broken input

FLOW_DIR ?= build/flow
SUPPLY_DIR := build/checks/supply
SUPPLY_BASE = $(FLOW_DIR)/final/asrc_slice.def
SUPPLY_ROUND_DIRS ?= build/eco/round1
SUPPLY_BROKEN_DIR := build/checks/supply-broken
SUPPLY_BROKEN_SOURCE = $(firstword $(SUPPLY_ROUND_DIRS))/asrc_slice.def

.PHONY: supply-check supply-check-broken

# The layouts are read as they stand, with no prerequisite, so that this check never
# starts the flow or a round; a missing DEF fails it
supply-check:
	mkdir -p $(SUPPLY_DIR)
	set -o pipefail; python3 scripts/supply_compare.py --base $(SUPPLY_BASE) \
	  $(addprefix --round ,$(addsuffix /asrc_slice.def,$(SUPPLY_ROUND_DIRS))) | tee $(SUPPLY_DIR)/compare.log

# One VSS rail on M2 moved up by one track (45 nm, from a rail to the next M2 track)
# and one VDD via between M5 and M6 deleted
supply-check-broken:
	mkdir -p $(SUPPLY_BROKEN_DIR)
	awk '/^SPECIALNETS/ { special = 1 } \
	  /^END SPECIALNETS/ { special = 0 } \
	  special && $$1 == "-" { net = $$2 } \
	  special && net == "VSS" && !moved && / M2 [0-9]+ \+ SHAPE FOLLOWPIN \( [0-9]+ [0-9]+ \) \( [0-9]+ [0-9]+ \)$$/ \
	    { $$9 += 45; $$13 += 45; moved = 1 } \
	  special && net == "VDD" && !deleted && / via5_6_/ && !/;$$/ { deleted = 1; next } \
	  { print } \
	  END { if (!moved || !deleted) { print "no VSS rail on M2 or VDD via on M5 to M6 found" > "/dev/stderr"; exit 1 } }' \
	  $(SUPPLY_BROKEN_SOURCE) > $(SUPPLY_BROKEN_DIR)/asrc_slice.def
	@scripts/expect_failure.sh $(SUPPLY_BROKEN_DIR)/supply_compare.log \
	  '^FAIL .* M2: 1 added, 1 removed' '^FAIL .* V5: 0 added, 1 removed' '^FAIL .*: supply wiring differs from the base on M2, V5$$' -- \
	  python3 scripts/supply_compare.py --base $(SUPPLY_BASE) --round $(SUPPLY_BROKEN_DIR)/asrc_slice.def
