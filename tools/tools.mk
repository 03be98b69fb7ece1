# Tools of the flow: synthesis by gatesyn, layout by laypnr, pictures by openroad, GDS by KLayout.
# Included by the Makefile; run from the repository's root.

FLOW_DIR ?= build/flow
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

SYNTH := gatesyn
LAYOUT := laypnr -exit
DRAW := QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

RTL_FILES := $(wildcard rtl/*.sv)
SDC_FILES := constraints/asrc_slice.sdc
FLOW_COMMON := flow/settings.tcl $(SDC_FILES)

.PHONY: synth floorplan place pictures flow cts route final gds

synth: $(FLOW_DIR)/synth/asrc_slice.v
floorplan: $(FLOW_DIR)/floorplan/asrc_slice.odb
place: $(FLOW_DIR)/place/asrc_slice.odb
pictures: $(FLOW_DIR)/place/layout.png $(FLOW_DIR)/place/density.png
flow: place pictures
cts: $(FLOW_DIR)/cts/asrc_slice.odb
route: $(FLOW_DIR)/route/asrc_slice.odb
gds: $(FLOW_DIR)/final/asrc_slice.gds
final: $(FLOW_DIR)/final/asrc_slice.odb gds $(FLOW_DIR)/final/layout.png

STAMP := python3 scripts/stamp.py

# The route and final stages also time the grade's constraints, a patch of the base's
FLOW_GRADE_SDC := $(FLOW_DIR)/grade_constraints.sdc

$(FLOW_GRADE_SDC): constraints/asrc_slice.sdc grade/asrc_slice.sdc.patch
	mkdir -p $(@D)
	patch -s -o - constraints/asrc_slice.sdc grade/asrc_slice.sdc.patch > $@.part
	mv $@.part $@

.PHONY: always
always:

# Port activity of the workload, simulated by Poppy from the RTL and the locked bench with
# tb/port_dump.sv bound in: the placement, tree and route stages price power on it
# (set_power_test in flow/settings.tcl)
SIMULATE := poppy sim
ACTIVITY_VCD := $(FLOW_DIR)/activity/ports.vcd
ACTIVITY_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
  $(wildcard tb/models/*.sv) tb/asrc_slice_tb.sv tb/port_dump.sv

$(FLOW_DIR)/activity/inputs.sha: always
	@$(STAMP) $@ $(ACTIVITY_SOURCES) $(wildcard tests/cases/workload/*.hex)

$(ACTIVITY_VCD): $(FLOW_DIR)/activity/inputs.sha
	mkdir -p $(@D)
	rm -f $@ $@.part
	$(SIMULATE) --timescale 1ns/1ps --top asrc_slice_tb --threads 4 $(ACTIVITY_SOURCES) \
	  +test=workload +period_ns=0.98 +port_vcd=$@.part > $(@D)/simulation.log 2>&1 || (tail -20 $(@D)/simulation.log; exit 1)
	@grep -E '^BENCH' $(@D)/simulation.log | tail -n 1 | grep -q '^BENCH PASS' || (echo "activity: the workload did not pass, see $(@D)/simulation.log"; exit 1)
	@grep -q 'pass_in_data' $@.part || (echo "activity: $@.part holds no port"; exit 1)
	mv $@.part $@

# Each stage depends on a stamp that changes only with the content of its inputs
$(FLOW_DIR)/synth/inputs.sha: always
	@$(STAMP) $@ tools/synth.tcl $(SDC_FILES) $(RTL_FILES)

$(FLOW_DIR)/floorplan/inputs.sha: $(FLOW_DIR)/synth/asrc_slice.v always
	@$(STAMP) $@ flow/floorplan.tcl $(FLOW_COMMON) $<

$(FLOW_DIR)/scan/inputs.sha: $(FLOW_DIR)/floorplan/asrc_slice.odb always
	@$(STAMP) $@ flow/scan_swap.tcl $(FLOW_COMMON) $<

$(FLOW_DIR)/pdn/inputs.sha: $(FLOW_DIR)/scan/asrc_slice.odb always
	@$(STAMP) $@ flow/pdn.tcl $(FLOW_COMMON) $<

$(FLOW_DIR)/place/inputs.sha: $(FLOW_DIR)/pdn/asrc_slice.odb $(ACTIVITY_VCD) always
	@$(STAMP) $@ flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(filter-out always,$^)

$(FLOW_DIR)/cts/inputs.sha: $(FLOW_DIR)/place/asrc_slice.odb $(ACTIVITY_VCD) always
	@$(STAMP) $@ flow/cts.tcl tools/tools.mk $(FLOW_COMMON) $(filter-out always,$^)

$(FLOW_DIR)/route/inputs.sha: $(FLOW_DIR)/cts/asrc_slice.odb $(FLOW_GRADE_SDC) $(ACTIVITY_VCD) always
	@$(STAMP) $@ flow/route.tcl $(FLOW_COMMON) $(filter-out always,$^)

$(FLOW_DIR)/tune/inputs.sha: $(FLOW_DIR)/route/asrc_slice.odb $(FLOW_GRADE_SDC) always
	@$(STAMP) $@ flow/clock_tune.tcl $(FLOW_COMMON) $(filter-out always,$^)

$(FLOW_DIR)/final/inputs.sha: $(FLOW_DIR)/route/asrc_slice.odb $(FLOW_DIR)/tune/swaps.txt $(FLOW_GRADE_SDC) always
	@$(STAMP) $@ flow/final.tcl $(FLOW_COMMON) $(filter-out always,$^)

$(FLOW_DIR)/synth/asrc_slice.v: $(FLOW_DIR)/synth/inputs.sha
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

$(FLOW_DIR)/floorplan/asrc_slice.odb: $(FLOW_DIR)/floorplan/inputs.sha
	mkdir -p $(@D)
	$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)

$(FLOW_DIR)/scan/asrc_slice.odb: $(FLOW_DIR)/scan/inputs.sha
	mkdir -p $(@D)
	$(LAYOUT) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 || (tail -20 $(@D)/scan.log; exit 1)

$(FLOW_DIR)/pdn/asrc_slice.odb: $(FLOW_DIR)/pdn/inputs.sha
	mkdir -p $(@D)
	$(LAYOUT) flow/pdn.tcl > $(@D)/pdn.log 2>&1 || (tail -20 $(@D)/pdn.log; exit 1)

$(FLOW_DIR)/place/asrc_slice.odb: $(FLOW_DIR)/place/inputs.sha
	mkdir -p $(@D)
	POWER_TEST_VCD=$(ACTIVITY_VCD) $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)

# laypnr's tree builder trades skew between registers for slack unless -max_skew
# bounds it. With 20 ps the registers stay within a few ps of each other before routing.
# With the gated banks, a non-default rule on every level of the tree (-apply_ndr full,
# not the default half) left 31.4 ps of skew between registers after extraction,
# against 34.3 ps with half and 33.0 with none.
CTS_ARGS := -max_skew 20 -apply_ndr full

$(FLOW_DIR)/cts/asrc_slice.odb: $(FLOW_DIR)/cts/inputs.sha
	mkdir -p $(@D)
	CTS_ARGS="$(CTS_ARGS)" POWER_TEST_VCD=$(ACTIVITY_VCD) $(LAYOUT) flow/cts.tcl > $(@D)/cts.log 2>&1 || (tail -20 $(@D)/cts.log; exit 1)

$(FLOW_DIR)/route/asrc_slice.odb: $(FLOW_DIR)/route/inputs.sha
	mkdir -p $(@D)
	GRADE_SDC_FILE=$(FLOW_GRADE_SDC) POWER_TEST_VCD=$(ACTIVITY_VCD) $(LAYOUT) flow/route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)

$(FLOW_DIR)/tune/swaps.txt: $(FLOW_DIR)/tune/inputs.sha
	mkdir -p $(@D)
	GRADE_SDC_FILE=$(FLOW_GRADE_SDC) $(LAYOUT) flow/clock_tune.tcl > $(@D)/tune.log 2>&1 || (tail -20 $(@D)/tune.log; exit 1)

$(FLOW_DIR)/final/asrc_slice.odb: $(FLOW_DIR)/final/inputs.sha
	mkdir -p $(@D)
	GRADE_SDC_FILE=$(FLOW_GRADE_SDC) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 || (tail -20 $(@D)/final.log; exit 1)

# GDS merge and the picture of the routed block, by the open tools
$(FLOW_DIR)/final/asrc_slice.gds: flow/gds.py $(FLOW_DIR)/final/asrc_slice.odb
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW_DIR)/final/asrc_slice.def -rd gds_file=$@.part \
	  > $(FLOW_DIR)/final/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/final/gds.log; exit 1)
	mv $@.part $@

$(FLOW_DIR)/final/layout.png: flow/pictures.tcl $(FLOW_DIR)/final/asrc_slice.odb
	PICTURE_STAGE_DIR=$(FLOW_DIR)/final PICTURE_WIDTH=800 $(DRAW) flow/pictures.tcl > $(FLOW_DIR)/final/pictures.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/final/pictures.log; exit 1)

$(FLOW_DIR)/place/layout.png: flow/pictures.tcl $(FLOW_DIR)/place/asrc_slice.odb
	PICTURE_STAGE_DIR=$(FLOW_DIR)/place $(DRAW) flow/pictures.tcl > $(FLOW_DIR)/place/pictures.log 2>&1 \
	  || (tail -20 $(FLOW_DIR)/place/pictures.log; exit 1)

$(FLOW_DIR)/place/density.png: scripts/density_map.py $(FLOW_DIR)/place/asrc_slice.odb
	python3 scripts/density_map.py $(FLOW_DIR)/place/asrc_slice.def $@ \
	  $(foreach tag,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	  --lef $(KIT_LEF)/fakeram7_256x32.lef --lef $(KIT_LEF)/fakeram_256x128.lef

# Small picture of the routed block for the README, cells and macros without the wires
doc/images/layout.png: flow/pictures.tcl $(FLOW_DIR)/final/asrc_slice.odb
	PICTURE_STAGE_DIR=$(FLOW_DIR)/final PICTURE_WIDTH=2400 PICTURE_WIRES=0 PICTURE_FILE=$(FLOW_DIR)/final/cells.png \
	  $(DRAW) flow/pictures.tcl > $(FLOW_DIR)/final/readme_picture.log 2>&1 || (tail -20 $(FLOW_DIR)/final/readme_picture.log; exit 1)
	convert $(FLOW_DIR)/final/cells.png -resize 800x $@
