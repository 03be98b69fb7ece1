# Self-test of the pattern generator's solver on the small cases

SAT_CASES := tests/cases/dft/sat
SAT_BROKEN_DIR ?= build/dft/sat-broken

.PHONY: sat-selftest sat-selftest-broken

sat-selftest:
	python3 -m dft.sat --selftest --cases $(SAT_CASES)

# The consensus term's fault expected to have a test, and a tied-input branch expected testable
sat-selftest-broken:
	mkdir -p $(SAT_BROKEN_DIR)
	rm -f $(SAT_BROKEN_DIR)/*.txt
	cp $(SAT_CASES)/*.txt $(SAT_BROKEN_DIR)/
	sed -i -e 's/^fault stem bc 0 redundant$$/fault stem bc 0 test/' \
	  -e 's/^fault branch cc 1 1 redundant$$/fault branch cc 1 1 test/' $(SAT_BROKEN_DIR)/redundant.txt
	@$(EXPECT_FAILURE) $(SAT_BROKEN_DIR)/sat_selftest.log '^FAIL redundant line 13: redundant, expected test' \
	  '^FAIL redundant line 21: redundant, expected test' '^SAT SELFTEST FAIL' -- \
	  python3 -m dft.sat --selftest --cases $(SAT_BROKEN_DIR)
