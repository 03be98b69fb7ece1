# Placement read of the collars' cost, against release 1.3's layout (release 1.4's base,
# rebuilt by release-1.4-base): SRAM read paths at 980 and 909 ps, the standard-cell power
# on the workload's activity, and the congestion of each layout's global routes with the
# usage of every macro channel. make placement-read prints the comparison.

READ_DIR := $(CHECKS_DIR)/placement_read
READ_OLD_FLOW := $(RELEASE_14_DIR)/src/build/flow
READ_PLACE_CONFIG := signoff/asrc_slice_place.toml

.PHONY: placement-read collar-paths place-power congestion-maps

# Read paths, functional mode, placement parasitics
define read_paths
$(READ_DIR)/paths/$(1)-$(2).rpt: $(3)/place/asrc_slice.odb scripts/collar_paths.tcl $(FLOW_GRADE_SDC)
	mkdir -p $$(@D)
	PATHS_DATABASE=$(3)/place/asrc_slice.odb PATHS_REVISION=$(2) \
	  PATHS_SDC=$$(if $$(filter grade,$(2)),$(FLOW_GRADE_SDC),constraints/asrc_slice.sdc) PATHS_REPORT=$$@.part \
	  $(LAYOUT_REPORT) scripts/collar_paths.tcl > $$(@D)/$(1)-$(2).log 2>&1 || (tail -20 $$(@D)/$(1)-$(2).log; exit 1)
	mv $$@.part $$@
endef
$(eval $(call read_paths,release-1.5,base,$(FLOW_DIR)))
$(eval $(call read_paths,release-1.5,grade,$(FLOW_DIR)))
$(eval $(call read_paths,release-1.3,base,$(READ_OLD_FLOW)))
$(eval $(call read_paths,release-1.3,grade,$(READ_OLD_FLOW)))

$(READ_OLD_FLOW)/place/asrc_slice.odb $(READ_OLD_FLOW)/grt/asrc_slice.def: $(RELEASE_14_DATABASE)

collar-paths: $(foreach release,release-1.3 release-1.5,$(foreach revision,base grade,$(READ_DIR)/paths/$(release)-$(revision).rpt))
	python3 scripts/placement_read.py paths $^

# Power of the placed base: the sign-off simulates the placed DEF's netlist in the workload
# for its activity (its power check then stops, since a placed DEF has no wires to
# extract, which this target expects) and scripts/place_power.tcl reads the power.
$(READ_DIR)/power/activity.tcl: $(FLOW_DIR)/place/asrc_slice.def $(FLOW_DIR)/synth/asrc_slice.v $(READ_PLACE_CONFIG)
	mkdir -p $(@D)
	signoff run $(READ_PLACE_CONFIG) --only power -j 4 --out $(READ_DIR)/power/signoff > $(@D)/signoff.log 2>&1 || true
	test -s $(READ_DIR)/power/signoff/activity/activity.tcl || (tail -20 $(@D)/signoff.log; exit 1)
	cp $(READ_DIR)/power/signoff/activity/activity.tcl $@

$(READ_DIR)/power/release-1.5.rpt: $(READ_DIR)/power/activity.tcl $(FLOW_DIR)/place/asrc_slice.odb scripts/place_power.tcl
	POWER_DATABASE=$(FLOW_DIR)/place/asrc_slice.odb POWER_ACTIVITY=$< POWER_REPORT=$@.part \
	  $(LAYOUT_REPORT) scripts/place_power.tcl > $(@D)/release-1.5.log 2>&1 || (tail -20 $(@D)/release-1.5.log; exit 1)
	mv $@.part $@

place-power: $(READ_DIR)/power/release-1.5.rpt
	cat $<

# Global routes of both layouts' global-routed stages (openroad), their macro channels'
# usage and the congestion pictures in doc/images
define congestion_guides
$(READ_DIR)/congestion/$(1)/route.guide: $(2)/grt/asrc_slice.def scripts/congestion.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	CONGESTION_DEF=$(2)/grt/asrc_slice.def CONGESTION_DIR=$$(@D) $(DRAW) scripts/congestion.tcl > $$(@D)/../$(1).log 2>&1 \
	  || (tail -20 $$(@D)/../$(1).log; exit 1)
	test -s $$@
endef
$(eval $(call congestion_guides,release-1.5,$(FLOW_DIR)))
$(eval $(call congestion_guides,release-1.3,$(READ_OLD_FLOW)))

congestion-maps: $(READ_DIR)/congestion/release-1.3/route.guide $(READ_DIR)/congestion/release-1.5/route.guide \
  scripts/channel_usage.py
	set -o pipefail; python3 scripts/channel_usage.py \
	  --def $(READ_OLD_FLOW)/grt/asrc_slice.def --guides $(READ_DIR)/congestion/release-1.3/route.guide \
	  --label "release 1.3" --png doc/images/congestion-1.3.png \
	  --def $(FLOW_DIR)/grt/asrc_slice.def --guides $(READ_DIR)/congestion/release-1.5/route.guide \
	  --label "release 1.5" --png doc/images/congestion-1.5.png $(addprefix --lef ,$(CHECKS_LEF)) \
	  | tee $(READ_DIR)/channels.txt

placement-read: collar-paths place-power congestion-maps
