# SRAM collar simulation of the stitched netlist in poppy, with its broken input

COLLAR_DIR := $(CHECKS_DIR)/collar
COLLAR_BROKEN_DIR := $(COLLAR_DIR)/broken/$(CHECK_STAGE)

.PHONY: collar-sim collar-sim-broken

# Chain positions and polarities of the collar registers, per stage
$(COLLAR_DIR)/$(CHECK_STAGE)/collar_table.svh: scripts/collar_table.py $(SCAN_LISTING) $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/collar_table.py --chains $(SCAN_LISTING) --netlist $(CHECK_NETLIST) --out $@

collar-sim: $(SCAN_DIR)/models/stamp $(COLLAR_DIR)/$(CHECK_STAGE)/collar_table.svh $(CHECK_NETLIST) tb/asrc_collar_tb.sv
	@start=$$(date +%s); \
	$(POPPY) --top asrc_collar_tb -nospecify +incdir+$(COLLAR_DIR)/$(CHECK_STAGE) $(SCAN_SOURCES) $(CHECK_NETLIST) \
	  tb/asrc_collar_tb.sv > $(COLLAR_DIR)/$(CHECK_STAGE).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|COLLAR)' $(COLLAR_DIR)/$(CHECK_STAGE).log; \
	  echo "collar simulation of the $(CHECK_STAGE) netlist: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0 && grep -q '^COLLAR PASS' $(COLLAR_DIR)/$(CHECK_STAGE).log

# Lane 5's odd bank with bit 6 of its shadow register taking wd_in[6] alone, so that
# addr_in[6] no longer reaches the captured bits
$(COLLAR_BROKEN_DIR)/asrc_slice.v: scripts/collar_broken.py $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/collar_broken.py --input $(CHECK_NETLIST) --output $@

$(COLLAR_BROKEN_DIR)/collar_table.svh: scripts/collar_table.py $(SCAN_LISTING) $(COLLAR_BROKEN_DIR)/asrc_slice.v
	python3 scripts/collar_table.py --chains $(SCAN_LISTING) --netlist $(COLLAR_BROKEN_DIR)/asrc_slice.v --out $@ > /dev/null

collar-sim-broken: $(SCAN_DIR)/models/stamp $(COLLAR_BROKEN_DIR)/collar_table.svh tb/asrc_collar_tb.sv
	@$(EXPECT_FAILURE) $(COLLAR_BROKEN_DIR)/collar.log \
	  '^mismatch, scan_mode 1, macro pins into the shadow: .*lane 5 odd bank bit 6:' \
	  '^FAIL scan_mode 1, macro pins into the shadow' '^COLLAR FAIL' -- \
	  $(POPPY) --top asrc_collar_tb -nospecify +incdir+$(COLLAR_BROKEN_DIR) $(SCAN_SOURCES) \
	  $(COLLAR_BROKEN_DIR)/asrc_slice.v tb/asrc_collar_tb.sv
