# Hand-off views of the routed block for chip integration, written by laypnr.
# Included by the Makefile after tools.mk; run from the repository's root.

VIEWS_DIR := build/views
VIEWS_CORNERS := ss tt ff
VIEWS_INPUTS := flow/views.tcl $(FLOW_COMMON) $(FLOW_DIR)/final/asrc_slice.odb
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/asrc_slice,.lef .v _physical.v _func.sdc)
VIEWS_TIMING := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/asrc_slice_$(corner).lib $(VIEWS_DIR)/asrc_slice_$(corner).spef)
VIEWS := $(VIEWS_DIR)/asrc_slice.gds $(VIEWS_LAYOUT) $(VIEWS_TIMING)

# The slice sends only sample beats and status responses, so synthesis ties bit 0 of
# out_kind low and no Liberty arc reaches it
VIEWS_CHECK := python3 scripts/check_views.py --corners $(VIEWS_CORNERS) --constant 'out_kind[0]'

.PHONY: views check-views check-views-broken

views: $(VIEWS)
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

check-views: scripts/check_views.py
	$(VIEWS_CHECK) --views $(VIEWS_DIR)

# Each session uses four threads, so they run one after another
.NOTPARALLEL: views

$(VIEWS_DIR)/asrc_slice.gds: $(FLOW_DIR)/final/asrc_slice.gds
	mkdir -p $(@D)
	cp $< $@.part
	mv $@.part $@

# Abstract, netlists with and without the physical cells, and the functional constraints
$(VIEWS_LAYOUT) &: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_LAYOUT)
	VIEWS_STEP=layout VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/layout.log 2>&1 \
	  || (rm -f $(VIEWS_LAYOUT); tail -20 $(VIEWS_DIR)/layout.log; exit 1)

# SPEF and Liberty of one corner
$(VIEWS_DIR)/asrc_slice_%.lib $(VIEWS_DIR)/asrc_slice_%.spef: $(VIEWS_INPUTS)
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/asrc_slice_$*.lib $(VIEWS_DIR)/asrc_slice_$*.spef
	VIEWS_STEP=$* VIEWS_DIR=$(VIEWS_DIR) $(LAYOUT) flow/views.tcl > $(VIEWS_DIR)/$*.log 2>&1 \
	  || (rm -f $(VIEWS_DIR)/asrc_slice_$*.lib $(VIEWS_DIR)/asrc_slice_$*.spef; tail -20 $(VIEWS_DIR)/$*.log; exit 1)

# Broken copies: a LEF without the pin in_data[5], an SS Liberty without the pin
# in_valid, an FF Liberty whose out_valid has no arcs, and an empty TT SPEF
VIEWS_BROKEN := $(VIEWS_DIR)/broken

check-views-broken: $(VIEWS) scripts/check_views.py
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)
	for view in $(notdir $(VIEWS)); do ln -s ../$$view $(VIEWS_BROKEN)/$$view; done
	rm $(VIEWS_BROKEN)/asrc_slice.lef $(VIEWS_BROKEN)/asrc_slice_ss.lib $(VIEWS_BROKEN)/asrc_slice_ff.lib \
	  $(VIEWS_BROKEN)/asrc_slice_tt.spef
	sed '/^  PIN in_data\[5\]$$/,/^  END in_data\[5\]$$/d' $(VIEWS_DIR)/asrc_slice.lef > $(VIEWS_BROKEN)/asrc_slice.lef
	sed '/^    pin("in_valid") {$$/,/^    }$$/d' $(VIEWS_DIR)/asrc_slice_ss.lib > $(VIEWS_BROKEN)/asrc_slice_ss.lib
	sed '/^    pin("out_valid") {$$/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' $(VIEWS_DIR)/asrc_slice_ff.lib \
	  > $(VIEWS_BROKEN)/asrc_slice_ff.lib
	touch $(VIEWS_BROKEN)/asrc_slice_tt.spef
	@scripts/expect_failure.sh $(VIEWS_BROKEN)/check_views.log '^FAIL lef pins: .*missing in_data\[5\]' \
	  '^FAIL liberty ss ports: .*missing in_valid' '^FAIL liberty ff arcs: .*none on out_valid' \
	  '^FAIL spef tt view: .* is empty' -- $(VIEWS_CHECK) --views $(VIEWS_BROKEN)
