# Hand-off views of the three revisions for chip integration, written by laypnr: the
# base from the final stage, the 940 ps revision and the 1.1 GHz grade from their last
# kept rounds.
# Included by the Makefile after tools.mk; run from the repository's root.

VIEWS_DIR ?= build/views
ECO_FINAL_DIR ?= build/eco/final
VIEWS_REVISIONS := base eco grade
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift

# Source folder and clock period (ps) of each revision
VIEWS_SOURCE_base = $(FLOW_DIR)/final
VIEWS_SOURCE_eco = $(ECO_FINAL_DIR)
VIEWS_SOURCE_grade = $(GRADE_FINAL_DIR)
VIEWS_PERIOD_base := 980
VIEWS_PERIOD_eco := 940
VIEWS_PERIOD_grade := 909

# The grade's constraints are the base's with its own clock, written to the build folder
VIEWS_SDC_grade = $(GRADE_SDC)
VIEWS_SHIFT_PERIOD := 10000

# Views, and the record of the period and slacks that each model was timed at
VIEWS_NAMES := $(addprefix asrc_slice,.gds .lef .v _physical.v $(foreach mode,$(VIEWS_MODES),_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_RECORDS := $(foreach corner,$(VIEWS_CORNERS),asrc_slice_$(corner).rpt)
VIEWS_SCRIPTS := flow/views.tcl $(FLOW_COMMON)

# The base's stuck-at patterns and each revision's test record, made by scripts/test.mk
VIEWS_TEST_NAMES := asrc_slice.stil asrc_slice_test.rpt
$(foreach revision,$(VIEWS_REVISIONS),$(eval VIEWS_$(revision) := $(addprefix $(VIEWS_DIR)/$(revision)/,$(VIEWS_NAMES) $(VIEWS_RECORDS) $(VIEWS_TEST_NAMES))))

# The slice sends only sample beats and status responses, so synthesis ties bit 0 of
# out_kind low and no Liberty arc reaches it. The ECO revisions keep the base's
# outline, pins and grid, so their abstracts are compared with the base's.
VIEWS_CHECK = python3 scripts/check_views.py --corners $(VIEWS_CORNERS) --constant 'out_kind[0]' \
  --period func=$(VIEWS_PERIOD_$(1)) --period shift=$(VIEWS_SHIFT_PERIOD) \
  $(if $(filter eco grade,$(1)),--base $(VIEWS_DIR)/base) --views $(2)

.PHONY: views views-base views-eco views-grade check-views check-views-broken

views: $(VIEWS_base) $(VIEWS_eco) $(VIEWS_grade)
	status=0; $(call VIEWS_CHECK,base,$(VIEWS_DIR)/base) || status=1; \
	  $(call VIEWS_CHECK,eco,$(VIEWS_DIR)/eco) || status=1; \
	  $(call VIEWS_CHECK,grade,$(VIEWS_DIR)/grade) || status=1; exit $$status

views-base: $(VIEWS_base)
	$(call VIEWS_CHECK,base,$(VIEWS_DIR)/base)

views-eco: $(VIEWS_eco) $(VIEWS_DIR)/base/asrc_slice.lef
	$(call VIEWS_CHECK,eco,$(VIEWS_DIR)/eco)

views-grade: $(VIEWS_grade) $(VIEWS_DIR)/base/asrc_slice.lef
	$(call VIEWS_CHECK,grade,$(VIEWS_DIR)/grade)

check-views: scripts/check_views.py
	status=0; $(call VIEWS_CHECK,base,$(VIEWS_DIR)/base) || status=1; \
	  $(call VIEWS_CHECK,eco,$(VIEWS_DIR)/eco) || status=1; \
	  $(call VIEWS_CHECK,grade,$(VIEWS_DIR)/grade) || status=1; exit $$status

# Each session uses four threads, so they run one after another
.NOTPARALLEL: views views-base views-eco views-grade check-views-broken

# One laypnr session of a revision: the step, then the files that it writes
views_session = mkdir -p $(VIEWS_DIR)/$(1) && rm -f $(3) && start=$$(date +%s) && \
  VIEWS_STEP=$(2) VIEWS_DIR=$(VIEWS_DIR)/$(1) VIEWS_DATABASE=$(VIEWS_SOURCE_$(1))/asrc_slice.odb ASRC_REVISION=$(1) \
  VIEWS_SDC=$(VIEWS_SDC_$(1)) \
  $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$(1)/$(2).log 2>&1 \
  && echo "views $(1) $(2): $$(( $$(date +%s) - start )) s" \
  || (rm -f $(3); tail -20 $(VIEWS_DIR)/$(1)/$(2).log; exit 1)

# The source databases are named in a second expansion, because tools/eco.mk and
# tools/grade.mk are read after this file and set ECO_FINAL_DIR and GRADE_FINAL_DIR
.SECONDEXPANSION:

define revision_views
$(VIEWS_DIR)/$(1)/asrc_slice.gds: $$$$(VIEWS_SOURCE_$(1))/asrc_slice.gds
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@

# Abstract and netlists
$(addprefix $(VIEWS_DIR)/$(1)/asrc_slice,.lef .v _physical.v) &: $(VIEWS_SCRIPTS) $$$$(VIEWS_SDC_$(1)) $$$$(VIEWS_SOURCE_$(1))/asrc_slice.odb
	$$(call views_session,$(1),layout,$(addprefix $(VIEWS_DIR)/$(1)/asrc_slice,.lef .v _physical.v))

# SPEF, Liberty and the model's timing record of one corner
$(VIEWS_DIR)/$(1)/asrc_slice_%.lib $(VIEWS_DIR)/$(1)/asrc_slice_%.spef $(VIEWS_DIR)/$(1)/asrc_slice_%.rpt: \
  $(VIEWS_SCRIPTS) $$$$(VIEWS_SDC_$(1)) $$$$(VIEWS_SOURCE_$(1))/asrc_slice.odb
	$$(call views_session,$(1),$$*,$$(addprefix $(VIEWS_DIR)/$(1)/asrc_slice_$$*,.lib .spef .rpt))

# Constraints of one mode, timed on the slow corner's SPEF
$(VIEWS_DIR)/$(1)/asrc_slice_%.sdc: $(VIEWS_SCRIPTS) $$$$(VIEWS_SDC_$(1)) $$$$(VIEWS_SOURCE_$(1))/asrc_slice.odb $(VIEWS_DIR)/$(1)/asrc_slice_ss.spef
	$$(call views_session,$(1),$$*,$$@)
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call revision_views,$(revision))))

# Broken copies. Base: a LEF without the pin in_data[5], an SS Liberty without the pin
# in_valid, an FF Liberty whose out_valid has no arcs, an empty TT SPEF, the two
# modes' constraints swapped, and a test record whose pattern count has a 1 in front.
# ECO revision: the base's functional constraints and TT timing record (980 ps), a LEF
# whose in_data[5] sits one M4 track (48 nm) higher, and no pattern file. Grade: the 940 ps revision's functional
# constraints and SS timing record.
VIEWS_BROKEN := $(VIEWS_DIR)/broken

check-views-broken: $(VIEWS_base) $(VIEWS_eco) $(VIEWS_grade) scripts/check_views.py
	rm -rf $(VIEWS_BROKEN)
	for revision in $(VIEWS_REVISIONS); do \
	  mkdir -p $(VIEWS_BROKEN)/$$revision; \
	  for view in $(VIEWS_NAMES) $(VIEWS_RECORDS) $(VIEWS_TEST_NAMES); do ln -s ../../$$revision/$$view $(VIEWS_BROKEN)/$$revision/$$view; done; \
	done
	cd $(VIEWS_BROKEN)/base && rm asrc_slice.lef asrc_slice_ss.lib asrc_slice_ff.lib asrc_slice_tt.spef asrc_slice_*.sdc
	sed '/^  PIN in_data\[5\]$$/,/^  END in_data\[5\]$$/d' $(VIEWS_DIR)/base/asrc_slice.lef > $(VIEWS_BROKEN)/base/asrc_slice.lef
	sed '/^    pin("in_valid") {$$/,/^    }$$/d' $(VIEWS_DIR)/base/asrc_slice_ss.lib > $(VIEWS_BROKEN)/base/asrc_slice_ss.lib
	sed '/^    pin("out_valid") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' $(VIEWS_DIR)/base/asrc_slice_ff.lib \
	  > $(VIEWS_BROKEN)/base/asrc_slice_ff.lib
	touch $(VIEWS_BROKEN)/base/asrc_slice_tt.spef
	cd $(VIEWS_BROKEN)/base && rm asrc_slice_test.rpt
	sed 's/^patterns  *\([0-9]*\) /patterns              1\1 /' $(VIEWS_DIR)/base/asrc_slice_test.rpt > $(VIEWS_BROKEN)/base/asrc_slice_test.rpt
	rm $(VIEWS_BROKEN)/eco/asrc_slice.stil
	cp $(VIEWS_DIR)/base/asrc_slice_func.sdc $(VIEWS_BROKEN)/base/asrc_slice_shift.sdc
	cp $(VIEWS_DIR)/base/asrc_slice_shift.sdc $(VIEWS_BROKEN)/base/asrc_slice_func.sdc
	cd $(VIEWS_BROKEN)/eco && rm asrc_slice.lef asrc_slice_func.sdc asrc_slice_tt.rpt
	cp $(VIEWS_DIR)/base/asrc_slice_func.sdc $(VIEWS_DIR)/base/asrc_slice_tt.rpt $(VIEWS_BROKEN)/eco/
	awk '/^  PIN in_data\[5\]$$/ {pin = 1} pin && $$1 == "RECT" {$$3 += 0.048; $$5 += 0.048} /^  END in_data\[5\]$$/ {pin = 0} {print}' \
	  $(VIEWS_DIR)/eco/asrc_slice.lef > $(VIEWS_BROKEN)/eco/asrc_slice.lef
	cd $(VIEWS_BROKEN)/grade && rm asrc_slice_func.sdc asrc_slice_ss.rpt
	cp $(VIEWS_DIR)/eco/asrc_slice_func.sdc $(VIEWS_DIR)/eco/asrc_slice_ss.rpt $(VIEWS_BROKEN)/grade/
	@status=0; scripts/expect_failure.sh $(VIEWS_BROKEN)/check_views_base.log '^FAIL lef pins: .*missing in_data\[5\]' \
	  '^FAIL liberty ss ports: .*missing in_valid' '^FAIL liberty ff arcs: .*none on out_valid' \
	  '^FAIL spef tt view: .* is empty' '^FAIL sdc func clock: clk at 10000 ps, not 980' \
	  '^FAIL sdc func case analysis: scan_mode at 1, scan_en at 1, not 0' \
	  '^FAIL sdc shift clock: clk at 980 ps, not 10000' '^FAIL sdc shift case analysis: scan_mode at 0, scan_en at 0, not 1' \
	  '^FAIL test record patterns: 1[0-9]* in the record' \
	  -- $(call VIEWS_CHECK,base,$(VIEWS_BROKEN)/base) || status=1; \
	scripts/expect_failure.sh $(VIEWS_BROKEN)/check_views_eco.log '^FAIL sdc func clock: clk at 980 ps, not 940' \
	  '^FAIL liberty tt period: 980 ps .*, not 940' '^FAIL lef against base: .*differ: in_data\[5\]$$' \
	  '^FAIL stil view: .*asrc_slice.stil is missing' '^FAIL views: 13 of 14 present' \
	  -- $(call VIEWS_CHECK,eco,$(VIEWS_BROKEN)/eco) || status=1; \
	scripts/expect_failure.sh $(VIEWS_BROKEN)/check_views_grade.log '^FAIL sdc func clock: clk at 940 ps, not 909' \
	  '^FAIL liberty ss period: 940 ps .*, not 909' \
	  -- $(call VIEWS_CHECK,grade,$(VIEWS_BROKEN)/grade) || status=1; exit $$status
