# Test-mode timing on the three revisions' layouts, by laypnr's timer: scan_en and rst_n
# from the patterns' waveforms, and capture with scan_mode 1 and scan_en 0.
# Included after dft.mk, eco.mk and grade.mk, which name the pattern file and the
# revisions' last rounds.

TEST_TIMING_DIR ?= build/dft/timing
TEST_TIMING_STIL ?= $(DFT_OUT)/base/asrc_slice.stil
TEST_TIMING_TIMER := laypnr -exit

# Databases, and sign-off's parasitics of each revision (one SPEF a corner)
TEST_TIMING_BASE ?= $(FLOW_DIR)/final/asrc_slice.odb
TEST_TIMING_ECO ?= $(ECO_FINAL_DIR)/asrc_slice.odb
TEST_TIMING_GRADE ?= $(GRADE_FINAL_DIR)/asrc_slice.odb
TEST_TIMING_BASE_PARASITICS ?= $(SIGNOFF_OUT)/asrc_slice/parasitics
TEST_TIMING_ECO_PARASITICS ?= $(SIGNOFF_OUT)/asrc_slice-eco/parasitics
TEST_TIMING_GRADE_PARASITICS ?= $(SIGNOFF_OUT)/asrc_slice-grade/parasitics

TEST_TIMING_REVISIONS := base eco grade
TEST_TIMING_CORNERS := ss ff
TEST_TIMING_LIBRARIES_ss = $(SLOW_LIBRARIES) $(MACRO_LIBRARIES)
TEST_TIMING_LIBRARIES_ff = $(subst _SS_,_FF_,$(SLOW_LIBRARIES)) $(MACRO_LIBRARIES)
TEST_TIMING_CHECK := python3 scripts/check_test_timing.py
TEST_TIMING_BROKEN := $(TEST_TIMING_DIR)/broken

# One report per revision and corner: $(1) revision, $(2) corner, $(3) folder, $(4) settings
# of the script. Each depends on a stamp of its inputs, so that the layout's own rules are
# never run.
define test_timing_report
$(3)/$(1)_$(2).sha: always
	@$$(STAMP) $$@ scripts/test_timing.tcl tools/test_timing.mk $$(TEST_TIMING_$(call upper,$(1))) \
	  $$(TEST_TIMING_$(call upper,$(1))_PARASITICS)/$(call upper,$(2)).spef $$(TEST_TIMING_STIL)

$(3)/$(1)_$(2).rpt: $(3)/$(1)_$(2).sha
	rm -f $$@
	$(4) TEST_TIMING_REVISION=$(1) TEST_TIMING_CORNER=$(2) \
	  TEST_TIMING_DATABASE=$$(TEST_TIMING_$(call upper,$(1))) \
	  TEST_TIMING_SPEF=$$(TEST_TIMING_$(call upper,$(1))_PARASITICS)/$(call upper,$(2)).spef \
	  TEST_TIMING_STIL=$$(TEST_TIMING_STIL) TEST_TIMING_LIBRARIES="$$(TEST_TIMING_LIBRARIES_$(2))" \
	  TEST_TIMING_REPORT=$$@.part $$(TEST_TIMING_TIMER) scripts/test_timing.tcl > $(3)/$(1)_$(2).log 2>&1 \
	  || (tail -20 $(3)/$(1)_$(2).log; exit 1)
	mv $$@.part $$@
endef

upper = $(subst base,BASE,$(subst eco,ECO,$(subst grade,GRADE,$(subst ss,SS,$(subst ff,FF,$(1))))))

# Broken capture: half the base's period, which its own register paths cannot meet at
# SS, and a hold uncertainty of 100 ps, beyond the few ps over 8 ps that hold repair leaves
TEST_TIMING_BROKEN_CAPTURE := $(TEST_TIMING_BROKEN)/capture
TEST_TIMING_BROKEN_SETTINGS := TEST_TIMING_CAPTURE_PERIOD=490 TEST_TIMING_CAPTURE_HOLD_UNCERTAINTY=100

$(foreach revision,$(TEST_TIMING_REVISIONS),$(foreach corner,$(TEST_TIMING_CORNERS),\
  $(eval $(call test_timing_report,$(revision),$(corner),$(TEST_TIMING_DIR),TEST_TIMING_INPUTS=stil))))
$(foreach corner,$(TEST_TIMING_CORNERS),\
  $(eval $(call test_timing_report,base,$(corner),$(TEST_TIMING_BROKEN),TEST_TIMING_INPUTS=edge)) \
  $(eval $(call test_timing_report,base,$(corner),$(TEST_TIMING_BROKEN_CAPTURE),$(TEST_TIMING_BROKEN_SETTINGS))))

TEST_TIMING_REPORTS := $(foreach revision,$(TEST_TIMING_REVISIONS),\
  $(foreach corner,$(TEST_TIMING_CORNERS),$(TEST_TIMING_DIR)/$(revision)_$(corner).rpt))

.PHONY: test-timing test-timing-broken

test-timing: $(TEST_TIMING_REPORTS) scripts/check_test_timing.py
	$(TEST_TIMING_CHECK) $(TEST_TIMING_REPORTS) | tee $(TEST_TIMING_DIR)/summary.txt; exit $${PIPESTATUS[0]}

# Inputs at the edge race the clock into every SE pin, the broken capture fails setup at
# SS and hold at FF (the collar groups too), and a report cut short loses its last groups
test-timing-broken: $(TEST_TIMING_BROKEN)/base_ss.rpt $(TEST_TIMING_BROKEN)/base_ff.rpt \
  $(TEST_TIMING_BROKEN_CAPTURE)/base_ss.rpt $(TEST_TIMING_BROKEN_CAPTURE)/base_ff.rpt scripts/check_test_timing.py
	@$(EXPECT_FAILURE) $(TEST_TIMING_BROKEN)/check.log '^FAIL base ss se_pins hold -' '^FAIL base ff se_pins hold -' \
	  '^TEST TIMING FAIL' -- $(TEST_TIMING_CHECK) $(TEST_TIMING_BROKEN)/base_ss.rpt $(TEST_TIMING_BROKEN)/base_ff.rpt
	@$(EXPECT_FAILURE) $(TEST_TIMING_BROKEN_CAPTURE)/check.log '^FAIL base ss capture setup -' \
	  '^FAIL base ff capture hold -' '^FAIL base ff collar_read hold -' '^FAIL base ff collar_write hold -' \
	  '^TEST TIMING FAIL' -- \
	  $(TEST_TIMING_CHECK) $(TEST_TIMING_BROKEN_CAPTURE)/base_ss.rpt $(TEST_TIMING_BROKEN_CAPTURE)/base_ff.rpt
	sed '/^group reset_terms/,$$d' $(TEST_TIMING_BROKEN)/base_ss.rpt > $(TEST_TIMING_BROKEN)/cut.rpt
	@$(EXPECT_FAILURE) $(TEST_TIMING_BROKEN)/check_cut.log "^FAIL .*cut.rpt: no 'end of report' line" \
	  '^TEST TIMING FAIL' -- $(TEST_TIMING_CHECK) $(TEST_TIMING_BROKEN)/cut.rpt
