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

.PHONY: atpg atpg-ci atpg-selftest atpg-selftest-broken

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

# Self-test on a small hand-written block with known class counts
DFT_CASE := tests/cases/dft/small
DFT_SELFTEST = $(DFT_RUN) generate --netlist $(DFT_CASE)/small.v $(DFT_COMMON) --random 256 --seed 1

atpg-selftest: $(DFT_SIMULATOR)
	$(DFT_SELFTEST) --chains $(DFT_CASE)/chains.txt --out $(DFT_DIR)/selftest/small
	$(DFT_RUN) check --summary $(DFT_DIR)/selftest/small/summary.json --expected $(DFT_CASE)/expected.json
	test "$$($(DFT_RUN) detect --faults $(DFT_DIR)/selftest/small/faults.tsv --pin u_mem.g10/Y --value 1)" = sram_observe

# Both must fail: a chain listing with two cells swapped, and a wrong expected count
atpg-selftest-broken: $(DFT_SIMULATOR)
	! $(DFT_SELFTEST) --chains $(DFT_CASE)/chains_broken.txt --out $(DFT_DIR)/selftest/broken
	$(DFT_SELFTEST) --chains $(DFT_CASE)/chains.txt --out $(DFT_DIR)/selftest/broken
	! $(DFT_RUN) check --summary $(DFT_DIR)/selftest/broken/summary.json --expected $(DFT_CASE)/expected_broken.json
	@echo "ATPG SELFTEST BROKEN: both bad inputs failed as expected"
