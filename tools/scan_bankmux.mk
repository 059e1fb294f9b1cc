BANKMUX_DIR := build/scan_bankmux
BANKMUX_CASES := tests/cases/scan_bankmux
BANKMUX_NETLIST := $(FLOW_DIR)/final.v
BANKMUX_THREADS := 4
BANKMUX_TIE ?= 'u_window.u_deblock.u_linebuf.select_5[1]' 1

.PHONY: scan-patterns scan-bankmux scan-bankmux-refuses bankmux-netlist

# The final netlist and the chain report come from the flow. Its content stamps leave a finished
# layout as it is.
bankmux-netlist: $(FLOW_DIR)/final.v $(FLOW_DIR)/7_cts.odb
	@test -f $(BANKMUX_NETLIST) -a -f $(FLOW_DIR)/scan_chains.txt || \
	    { echo "no $(BANKMUX_NETLIST) or $(FLOW_DIR)/scan_chains.txt"; exit 1; }

# PATTERNS
scan-patterns: bankmux-netlist
	@rm -rf $(BANKMUX_DIR)/patterns
	@mkdir -p $(BANKMUX_DIR)
	@$(PYTHON) scripts/scan_patterns.py --chains $(FLOW_DIR)/scan_chains.txt --netlist $(BANKMUX_NETLIST) \
	    --out $(BANKMUX_DIR)/patterns > $(BANKMUX_DIR)/patterns.log
	@tail -2 $(BANKMUX_DIR)/patterns.log
	@if diff -rq -x README.rst $(BANKMUX_CASES) $(BANKMUX_DIR)/patterns; then \
	    echo "$@: PASS ($(BANKMUX_CASES) as generated)"; \
	else echo "$@: FAIL ($(BANKMUX_CASES) differs from $(BANKMUX_DIR)/patterns)"; exit 1; fi

# BANK-MUX RUN
# $(1) names the run, $(2) holds further edits of the netlist copy and $(3) inverts the verdict.
# A second copy has the clock tree taken out. Its unload must match the first bit for bit,
# including masked bits, which shows that the zero-delay tree gives no clock race.
define scan_bankmux_run
	@rm -rf $(BANKMUX_DIR)/$(1)
	@mkdir -p $(BANKMUX_DIR)/$(1)/tree $(BANKMUX_DIR)/$(1)/ideal
	@$(PYTHON) tools/netlist_copy.py $(BANKMUX_NETLIST) $(BANKMUX_DIR)/$(1)/tree/net.v --rvt-models $(2)
	@$(PYTHON) tools/netlist_copy.py $(BANKMUX_NETLIST) $(BANKMUX_DIR)/$(1)/ideal/net.v --rvt-models \
	    --ideal-clock clk $(2)
	@start=$$(date +%s); status=0; \
	for clock in tree ideal; do \
	  $(POPPY) sim --threads $(BANKMUX_THREADS) -nospecify --top bankmux_tb tests/scan/bankmux_tb.sv \
	      tests/scan/scan_protocol.sv $(BANKMUX_DIR)/$(1)/$$clock/net.v $(MACRO_MODELS) $(CELL_MODELS) \
	      +chains=$(FLOW_DIR)/scan_chains.txt +patterns=$(BANKMUX_CASES) \
	      +dump=$(BANKMUX_DIR)/$(1)/$$clock/unload.txt > $(BANKMUX_DIR)/$(1)/$$clock/sim.log 2>&1 || status=1; \
	done; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(ERROR|MISMATCH|scan_en|SCAN BANKMUX)' $(BANKMUX_DIR)/$(1)/tree/sim.log | tail -12; \
	if cmp -s $(BANKMUX_DIR)/$(1)/tree/unload.txt $(BANKMUX_DIR)/$(1)/ideal/unload.txt; then race=0; \
	else race=1; echo "unload differs without the clock tree: clock race in the zero-delay run"; fi; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BANKMUX_DIR)/$(1)/tree/sim.log | cut -c1-18)" = "SCAN BANKMUX PASS:" ]; \
	    then passed=1; else passed=0; fi; \
	if [ $$race -eq 0 ] && [ $$passed -ne $(3) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$@: $$verdict (simulator exit $$status, $$seconds s for both runs, $(BANKMUX_DIR)/$(1)/tree/sim.log)"; \
	[ $$verdict = PASS ]
endef

scan-bankmux: bankmux-netlist
	$(call scan_bankmux_run,final,,0)

# One select_5 bit of luma slot 0 held at 0 (its QN tied to 1) past the scan path. Read patterns
# whose slot 0 select has that bit set take the wrong macro's word, so this passes only when the
# test fails.
scan-bankmux-refuses: bankmux-netlist
	$(call scan_bankmux_run,refuses,--tie-output $(BANKMUX_TIE),1)

ALL_TARGETS += scan-patterns scan-bankmux
