# ECO revision at 940 ps: the round on the routed base database by laypnr, its GDS by
# KLayout, and what its sign-off reads besides (the design description, and the base
# as an OpenROAD database). Included by the Makefile after tools.mk.

ECO_DIR := build/eco
ECO_ROUND := round1
ECO_ROUND_DIR := $(ECO_DIR)/$(ECO_ROUND)
OPENROAD := openroad -no_splash -exit

.PHONY: eco

eco: $(ECO_ROUND_DIR)/asrc_slice.gds $(ECO_DIR)/design.json $(ECO_DIR)/start.odb

# The round starts from the base's final database and its extracted parasitics
$(ECO_ROUND_DIR)/inputs.sha: $(FLOW_DIR)/final/asrc_slice.odb always
	@$(STAMP) $@ eco/eco.tcl $(FLOW_COMMON) $< $(FLOW_DIR)/final/asrc_slice.spef

$(ECO_ROUND_DIR)/asrc_slice.odb: $(ECO_ROUND_DIR)/inputs.sha
	mkdir -p $(@D)
	ECO_ROUND=$(ECO_ROUND) $(LAYOUT) eco/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)

$(ECO_ROUND_DIR)/asrc_slice.gds: flow/gds.py $(ECO_ROUND_DIR)/asrc_slice.odb
	klayout -zz -r flow/gds.py -rd def_file=$(ECO_ROUND_DIR)/asrc_slice.def -rd gds_file=$@.part \
	  > $(ECO_ROUND_DIR)/gds.log 2>&1 || (tail -20 $(ECO_ROUND_DIR)/gds.log; exit 1)
	mv $@.part $@

# The revision's design description differs from the base's only in its clock. GNU
# patch writes no file through the build folder's link, so the copy goes to stdout.
$(ECO_DIR)/design.json: design.json eco/design.json.patch
	mkdir -p $(@D)
	patch -s -o - design.json eco/design.json.patch > $@.part
	mv $@.part $@

# OpenROAD reads no database of laypnr's, so the start of the frozen comparison is
# read from the base's final DEF
$(ECO_DIR)/start.odb: eco/start_database.tcl $(FLOW_DIR)/final/asrc_slice.odb
	mkdir -p $(@D)
	$(OPENROAD) eco/start_database.tcl > $(ECO_DIR)/start.log 2>&1 || (tail -20 $(ECO_DIR)/start.log; exit 1)
