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
DFT_RANDOM ?= 64

DFT_RUN := python3 -m dft.atpg
DFT_COMMON = --netlist $(DFT_NETLIST) $(DFT_LIBERTY) --ports-from rtl/asrc_slice.sv \
  --library $(DFT_SIMULATOR) --threads $(DFT_THREADS)

.PHONY: atpg

$(DFT_SIMULATOR): dft/src/faultsim.cpp
	mkdir -p $(@D)
	g++ -O2 -std=c++17 -shared -fPIC -pthread -Wall -o $@ $<

atpg: $(DFT_SIMULATOR) $(DFT_NETLIST) $(DFT_CHAINS)
	$(DFT_RUN) generate $(DFT_COMMON) --chains $(DFT_CHAINS) --random $(DFT_RANDOM) --seed $(DFT_SEED) \
	  --out $(DFT_OUT)/$(DFT_NAME)
