# Stuck-at pattern generation for the full-scan block

DFT_DIR ?= build/dft
DFT_OUT ?= $(DFT_DIR)/gen
DFT_THREADS ?= 8
DFT_SEED ?= 1
DFT_SIMULATOR := $(DFT_DIR)/libfaultsim.so
DFT_KIT := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DFT_LIBERTY := --liberty '$(DFT_KIT)/*_RVT_SS_*' --liberty '$(DFT_KIT)/fakeram7_256x32.lib' \
  --liberty '$(DFT_KIT)/fakeram_256x128.lib'
DFT_SOURCES := $(wildcard dft/*.py)

# The revision to generate for: its routed netlist and the flow's chain listing
DFT_NAME ?= base
DFT_NETLIST ?= $(CHECKS_DIR)/netlist/final.v
DFT_CHAINS ?= $(SCAN_LISTING)
DFT_RANDOM ?= 4096
DFT_FLAGS ?=

DFT_RUN := python3 -m dft.atpg
DFT_COMMON = $(DFT_LIBERTY) --library $(DFT_SIMULATOR) --threads $(DFT_THREADS)

.PHONY: atpg atpg-ci atpg-selftest atpg-selftest-broken atpg-credits atpg-credits-broken

$(DFT_SIMULATOR): dft/src/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -Wall -o $@ $<

atpg: $(DFT_SIMULATOR) $(DFT_NETLIST) $(DFT_CHAINS)
	$(DFT_RUN) generate --netlist $(DFT_NETLIST) --ports-from rtl/asrc_slice.sv $(DFT_COMMON) \
	  --chains $(DFT_CHAINS) --random $(DFT_RANDOM) --seed $(DFT_SEED) $(DFT_FLAGS) --out $(DFT_OUT)/$(DFT_NAME)

# Short form on the placed netlist: the chain test and random patterns, no solver and no reset
# pattern or sequence after the chain test
atpg-ci: $(DFT_SIMULATOR) $(CHECKS_DIR)/netlist/place.v $(SCAN_LISTING)
	$(DFT_RUN) generate --netlist $(CHECKS_DIR)/netlist/place.v --ports-from rtl/asrc_slice.sv $(DFT_COMMON) \
	  --chains $(SCAN_LISTING) --random 256 --no-solver --sequence 0 --seed $(DFT_SEED) --out $(DFT_DIR)/gen/place

# Self-test on two small hand-written blocks with known class counts. The collar block adds
# an SRAM collar, a loop fault that only the argument settles and a scan-enable buffer that
# review row C1 leaves open; every one of its credits is run from 1,024 random power-up states.
DFT_CASE := tests/cases/dft/small
DFT_SELFTEST = $(DFT_RUN) generate --netlist $(DFT_CASE)/small.v $(DFT_COMMON) --random 256 --seed 1
DFT_COLLAR := tests/cases/dft/collar
DFT_COLLAR_OUT := $(DFT_DIR)/selftest/collar
DFT_COLLAR_RUN = $(DFT_RUN) generate --netlist $(DFT_COLLAR)/collar.v $(DFT_COMMON) --random 256 --seed 1 \
  --chains $(DFT_COLLAR)/chains.txt
DFT_COLLAR_CREDITS = $(DFT_RUN) check-credits --netlist $(DFT_COLLAR)/collar.v $(DFT_COMMON) --states 16

atpg-selftest: $(DFT_SIMULATOR)
	$(DFT_SELFTEST) --chains $(DFT_CASE)/chains.txt --out $(DFT_DIR)/selftest/small
	$(DFT_RUN) check --summary $(DFT_DIR)/selftest/small/summary.json --expected $(DFT_CASE)/expected.json
	test "$$($(DFT_RUN) detect --faults $(DFT_DIR)/selftest/small/faults.tsv --pin u_mem.g10/Y --value 1)" = sram_observe
	$(DFT_COLLAR_RUN) --out $(DFT_COLLAR_OUT)
	$(DFT_RUN) check --summary $(DFT_COLLAR_OUT)/summary.json --expected $(DFT_COLLAR)/expected.json
	test "$$($(DFT_RUN) detect --faults $(DFT_COLLAR_OUT)/faults.tsv --pin u_wrap.read_mux/A1 --value 0)" = memory_test
	test "$$($(DFT_RUN) detect --faults $(DFT_COLLAR_OUT)/faults.tsv --pin sebuf_1/Y --value 0)" = not_resolved
	$(DFT_COLLAR_CREDITS) --patterns $(DFT_COLLAR_OUT)/patterns.npz --credits $(DFT_COLLAR_OUT)/loop_credits.tsv

# All must fail: a chain listing with two cells swapped, a wrong expected count, and two wrong
# loop credits (a fault whose D equals its shift value, and a credit one strobe early)
atpg-selftest-broken: $(DFT_SIMULATOR)
	! $(DFT_SELFTEST) --chains $(DFT_CASE)/chains_broken.txt --out $(DFT_DIR)/selftest/broken
	$(DFT_SELFTEST) --chains $(DFT_CASE)/chains.txt --out $(DFT_DIR)/selftest/broken
	! $(DFT_RUN) check --summary $(DFT_DIR)/selftest/broken/summary.json --expected $(DFT_CASE)/expected_broken.json
	$(DFT_COLLAR_RUN) --out $(DFT_DIR)/selftest/collar-broken
	@$(EXPECT_FAILURE) $(DFT_DIR)/selftest/credits_broken.log \
	  '^FAIL line 2: u_mac.d1/SE stuck-at-0 .*shows no difference' \
	  '^FAIL line 3: u_mac.acc1/SE stuck-at-0 .*after the credited strobe at cycle 13' '^CREDIT CHECK FAIL' -- \
	  $(DFT_COLLAR_CREDITS) --patterns $(DFT_DIR)/selftest/collar-broken/patterns.npz --credits $(DFT_COLLAR)/wrong_credits.tsv
	@echo "ATPG SELFTEST BROKEN: every bad input failed as expected"

# The base's loop credits: a seeded sample run from 256 random power-up states each, apart
# from the generator's own check, and a copy with a planted wrong credit (the first credit's
# fault turned into its SE stuck-at-1, which the shift never shows) that must fail
DFT_CREDITS_DIR := $(DFT_OUT)/$(DFT_NAME)
DFT_CREDITS_CHECK = $(DFT_RUN) check-credits --netlist $(DFT_NETLIST) --ports-from rtl/asrc_slice.sv $(DFT_COMMON) \
  --patterns $(DFT_CREDITS_DIR)/patterns.npz --states 4

atpg-credits: $(DFT_SIMULATOR)
	$(DFT_CREDITS_CHECK) --credits $(DFT_CREDITS_DIR)/loop_credits.tsv --sample 64 --seed 7

atpg-credits-broken: $(DFT_SIMULATOR)
	mkdir -p $(DFT_DIR)/selftest
	awk -F'\t' 'BEGIN { OFS = "\t" } NR == 1 || NR == 3 || NR == 4 { print } NR == 2 { $$2 = "SE"; $$3 = 1; $$1 = $$4; print }' \
	  $(DFT_CREDITS_DIR)/loop_credits.tsv > $(DFT_DIR)/selftest/credits_planted.tsv
	@$(EXPECT_FAILURE) $(DFT_DIR)/selftest/credits_planted.log '^FAIL line 2: .*/SE stuck-at-1 .*shows no difference' \
	  '^CREDIT CHECK FAIL: 3 credits' -- $(DFT_CREDITS_CHECK) --credits $(DFT_DIR)/selftest/credits_planted.tsv
