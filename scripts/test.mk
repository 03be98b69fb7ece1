# Stuck-at test of the three revisions: the base's patterns, their simulation on each
# revision's routed netlist, the planted faults, the test-mode timing, and the record
# that each revision's views carry. Included last, after every file that names these targets.

TEST_STIL := $(DFT_OUT)/base/asrc_slice.stil
TEST_SUMMARY := $(DFT_OUT)/base/summary.json
TEST_RECORD := python3 scripts/test_record.py

# Own checks of the stuck-at test, run by make signoff after the three sign-offs
TEST_CHECKS := patterns patterns-planted patterns-planted-broken patterns-flipped-broken test-timing test-timing-broken \
  stil-reader-check stil-reader-broken atpg-selftest atpg-selftest-broken sat-selftest sat-selftest-broken \
  atpg-credits atpg-credits-broken

# Short form for continuous integration: the self-tests, the placed netlist's short pattern
# set (chain test and random patterns) simulated, and its planted fault failing where named
TEST_CI_CHECKS := atpg-selftest atpg-selftest-broken sat-selftest sat-selftest-broken stil-reader-check \
  stil-reader-broken patterns-ci patterns-ci-planted

.PHONY: test-checks test-ci

test-checks:
	$(MAKE) atpg
	$(MAKE) -k -j 3 $(TEST_CHECKS)

test-ci:
	$(MAKE) atpg-ci
	$(MAKE) -k $(TEST_CI_CHECKS)

# Views: the base's pattern file in every revision's folder, and the revision's record
define test_views
$(VIEWS_DIR)/$(1)/asrc_slice.stil: $(TEST_STIL)
	mkdir -p $$(@D)
	cp $$< $$@.part
	mv $$@.part $$@

$(VIEWS_DIR)/$(1)/asrc_slice_test.rpt: scripts/test_record.py $(TEST_STIL) $(TEST_SUMMARY) \
  $(TEST_TIMING_DIR)/summary.txt $(PATTERNS_DIR)/$(1).log
	mkdir -p $$(@D)
	$(TEST_RECORD) --revision $(1) --stil $(TEST_STIL) --summary $(TEST_SUMMARY) \
	  --timing $(TEST_TIMING_DIR)/summary.txt --patterns $(PATTERNS_DIR)/$(1).log --out $$@.part
	mv $$@.part $$@
endef

$(foreach revision,$(VIEWS_REVISIONS),$(eval $(call test_views,$(revision))))
