# asrc_slice: model, testbench, layout flow and sign-off
#
#   make ci          what continuous integration runs
#   make bench       every testbench run in Verilator (RUN=name for one)
#   make bench-lanes4  the workload and the loop on a build with LANES = 4
#   make cases       regenerate the testbench cases from the reference model
#   make place       synthesis through placement (stages in build/flow)
#   make checks      the project's own checks (floorplan, scan shift, four-state, targets, equivalence)
#   make hold-buffers  hold buffers by kind in every revision, the base held to its targets
#   make eco-equivalence  the last ECO round's netlist against the base's
#   make atpg        the stuck-at patterns of the base (build/dft/gen/base), with their class table
#   make test-checks  the patterns, their simulation on the three revisions, planted faults, test-mode timing
#   make test-ci     the short form: self-tests, the placed netlist's short pattern set and a planted fault
#   make test-timing  scan_en and rst_n in test mode, from the patterns' waveforms, on the three revisions
#   make placement-read  read paths, power and macro-channel usage of the placed base against release 1.3's
#   make views       hand-off views of the routed block (GDS, LEF, Liberty, netlists, SPEF, SDC)
#   make eco         the 940 ps ECO rounds on copies of the frozen base database
#   make grade       the 1.1 GHz grade's rounds (909 ps), continuing from the 940 ps revision's
#   make signoff     the three revisions rebuilt and signed off, with the own checks

SHELL := /bin/bash
CONFIG := signoff/asrc_slice.toml
SIGNOFF_OUT := build/signoff

include tools/tools.mk
include scripts/checks.mk
include dft/dft.mk
include dft/sat.mk
include tools/checks.mk
include tools/collar.mk
include tools/views.mk
include tools/eco.mk
include tools/grade.mk
include tools/release.mk
include tools/placement_read.mk
include scripts/power.mk

# Supply wiring of every round of both ECO revisions against the base
SUPPLY_ROUND_DIRS := $(addprefix $(ECO_DIR)/,$(ECO_ROUNDS)) $(addprefix $(GRADE_DIR)/,$(GRADE_ROUNDS))
include scripts/supply.mk
include tools/test_timing.mk
include tools/patterns_sim.mk
include scripts/test.mk

.PHONY: ci model-check cases cases-check bench bench-lanes4 function early check-floorplan signoff

# Reference model
model-check:
	python3 model/asrc_model.py --selftest

cases:
	python3 tests/gen_cases.py

# The committed cases must be what the model gives today. tests/cases/layout holds
# inputs of the layout scripts' checks, tests/cases/stil the pattern file's and
# tests/cases/dft the pattern generator's, which the model does not write.
cases-check:
	rm -rf build/cases-check
	python3 tests/gen_cases.py --out build/cases-check
	diff -r -q -x layout -x stil -x dft tests/cases build/cases-check

# Testbench in Verilator, outside the sign-off
BENCH_DIR := build/bench
BENCH_RUNS := workload overrun burst stall starve reset reload registers collision phase_stall enables long \
  fullscale snapshot handling
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_SOURCES := $(BENCH_RTL) $(wildcard tb/models/*.sv) tb/asrc_slice_tb.sv
RUN ?= $(BENCH_RUNS)

$(BENCH_DIR)/Vtb: $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 --top-module asrc_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(BENCH_DIR)/obj -o ../Vtb $(BENCH_SOURCES) > $(BENCH_DIR)/build.log

bench: $(BENCH_DIR)/Vtb
	@for run in $(RUN); do \
	  $(BENCH_DIR)/Vtb +test=$$run +period_ns=0.98 > $(BENCH_DIR)/$$run.log 2>&1; \
	  if grep -E '^BENCH' $(BENCH_DIR)/$$run.log | tail -n 1 | grep -q '^BENCH PASS'; then echo "$$run: pass"; \
	  else echo "$$run: FAIL (see $(BENCH_DIR)/$$run.log)"; exit 1; fi; \
	done

# Workload and loop on a 4-lane build
# The package is copied with LANES = 4 into the build folder, so that rtl/ keeps the built size.
LANES4_DIR := build/lanes4
LANES4_INSTANT_CYCLES ?= 1024
LANES4_SOURCES := $(LANES4_DIR)/asrc_pkg.sv $(filter-out rtl/asrc_pkg.sv,$(BENCH_RTL)) \
  $(wildcard tb/models/*.sv) tb/asrc_slice_tb.sv

$(LANES4_DIR)/asrc_pkg.sv: rtl/asrc_pkg.sv
	mkdir -p $(LANES4_DIR)
	sed 's/localparam int LANES = 8;/localparam int LANES = 4;/' $< > $@.tmp
	grep -q 'localparam int LANES = 4;' $@.tmp
	mv $@.tmp $@

$(LANES4_DIR)/Vtb: $(LANES4_SOURCES)
	verilator --binary --timing -j 4 --top-module asrc_slice_tb -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps -Mdir $(LANES4_DIR)/obj -o ../Vtb $(LANES4_SOURCES) > $(LANES4_DIR)/build.log

bench-lanes4: $(LANES4_DIR)/Vtb
	$(LANES4_DIR)/Vtb +test=workload_lanes4 +period_ns=0.98 > $(LANES4_DIR)/workload_lanes4.log 2>&1 || true
	@grep -E '^(BENCH|FIGURE instant_cycles)' $(LANES4_DIR)/workload_lanes4.log || true
	@if grep -E '^BENCH' $(LANES4_DIR)/workload_lanes4.log | tail -n 1 | grep -q '^BENCH PASS' \
	  && grep -q '^FIGURE instant_cycles $(LANES4_INSTANT_CYCLES)$$' $(LANES4_DIR)/workload_lanes4.log; \
	then echo "workload_lanes4: pass"; \
	else echo "workload_lanes4: FAIL (see $(LANES4_DIR)/workload_lanes4.log)"; exit 1; fi
	$(LANES4_DIR)/Vtb +test=loop_lanes4 +period_ns=0.98 > $(LANES4_DIR)/loop_lanes4.log 2>&1 || true
	@if grep -E '^BENCH' $(LANES4_DIR)/loop_lanes4.log | tail -n 1 | grep -q '^BENCH PASS'; \
	then echo "loop_lanes4: pass"; \
	else echo "loop_lanes4: FAIL (see $(LANES4_DIR)/loop_lanes4.log)"; exit 1; fi

# Sign-off groups that need only the sources
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Constraints and taps on the placed layout
early: $(FLOW_DIR)/place/asrc_slice.odb
	signoff run $(CONFIG) --early $(FLOW_DIR)/place/asrc_slice.def --out $(SIGNOFF_OUT)/early

ci: model-check cases-check bench-lanes4 function place check-floorplan equivalence early test-ci

# The three revisions rebuilt, the whole sign-off of each, then the own checks on the
# base's final stage and on each ECO revision's last round, the hold buffers of all
# three held to the base's targets, and the stuck-at test of the three. The proofs
# against release 1.4 (release-1.4-equivalence, rtl-release-equivalence) hold for the
# RTL of release 1.6 and run on its commit, since the RTL mends of release 1.7 change
# what the ports show.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: final eco grade grade-start
	signoff run $(CONFIG) -j 8 $(SIGNOFF_FLAGS)
	python3 scripts/eco_frozen.py --base $(ECO_BASE_CELLS) --cells $(ECO_FINAL_DIR)/cells.txt --config signoff/asrc_slice_eco.toml \
	  --clock-cells $(GRADE_DIR)/start/clock_cells.txt --check
	signoff run signoff/asrc_slice_eco.toml -D round=$(ECO_LAST) -j 8 --out $(SIGNOFF_OUT)/asrc_slice-eco $(SIGNOFF_FLAGS)
	$(GRADE_FROZEN) --config $(GRADE_CONFIG) --check
	signoff run $(GRADE_CONFIG) -D round=$(GRADE_LAST) -j 8 --out $(SIGNOFF_OUT)/asrc_slice-grade $(SIGNOFF_FLAGS)
	@failed=""; \
	$(MAKE) -k checks eco-equivalence supply-check CHECK_STAGE=final CLOCK_STAGE=final || failed="$$failed checks"; \
	$(MAKE) -k eco-checks || failed="$$failed eco-checks"; \
	$(MAKE) -k grade-checks grade-equivalence || failed="$$failed grade-checks"; \
	$(MAKE) -k hold-buffers || failed="$$failed hold-buffers"; \
	$(MAKE) -k test-checks || failed="$$failed test-checks"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; echo "OWN CHECKS PASS"
