POPPY := poppy
SCAN_DIR := build/scan
SCAN_SEED := 1
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group)_RVT_TT_*.v)) \
    $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v)
MACRO_MODELS := $(wildcard tb/models/*.sv)

.PHONY: scan-shift scan-shift-refuses scan-shift-protocol-refuses

# SHIFT RUN
# $(1) names the run, $(2) holds further edits of the netlist copy and $(3) inverts the verdict.
# $(4) holds further plusargs, and a refusal counts only when the log has a line that matches $(5).
# The final netlist carries the chains as the tree stage stitched them again, with the chain file.
define scan_shift_run
	@rm -rf $(SCAN_DIR)/$(1)
	@mkdir -p $(SCAN_DIR)/$(1)
	@awk '$$1 == "chain" { print $$2, $$3 }' $(FLOW_DIR)/scan_chains.txt > $(SCAN_DIR)/$(1)/lengths.txt
	@$(PYTHON) tools/netlist_copy.py $(FLOW_DIR)/final.v $(SCAN_DIR)/$(1)/net.v --rvt-models $(2)
	@start=$$(date +%s); \
	$(POPPY) sim --threads $(THREADS) -nospecify --top scan_shift_tb tests/scan/scan_shift_tb.sv \
	    tests/scan/scan_protocol.sv $(SCAN_DIR)/$(1)/net.v $(MACRO_MODELS) $(CELL_MODELS) \
	    +lengths=$(SCAN_DIR)/$(1)/lengths.txt +seed=$(SCAN_SEED) $(4) > $(SCAN_DIR)/$(1)/sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^(ERROR|chain|scan_en|SCAN SHIFT)' $(SCAN_DIR)/$(1)/sim.log | tail -24; \
	if [ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$(1)/sim.log; then shifted=1; else shifted=0; fi; \
	if [ $$shifted -ne $(3) ]; then verdict=PASS; else verdict=FAIL; fi; \
	if [ -n '$(5)' ] && ! grep -Eq '$(5)' $(SCAN_DIR)/$(1)/sim.log; then verdict=FAIL; fi; \
	echo "$@: $$verdict (simulator exit $$status, $$seconds s, $(SCAN_DIR)/$(1)/sim.log)"; \
	[ $$verdict = PASS ]
endef

scan-shift: $(FLOW_DIR)/final.v $(FLOW_DIR)/7_cts.odb
	$(call scan_shift_run,shift,,0)

# SI of flops 10 and 20 of chain 0 swapped, which cuts ten flops off into a loop. This passes only
# when the shift fails on wrong bits.
scan-shift-refuses: $(FLOW_DIR)/final.v $(FLOW_DIR)/7_cts.odb
	$(call scan_shift_run,refuses,--swap-scan-inputs $(FLOW_DIR)/scan_chains.txt 0 10 20,1,,^SCAN SHIFT FAIL: [1-9][0-9]* bits wrong)

# scan_en changes 4 ns after the falling edge, 1 ns before the capture edge. Zero-delay simulation
# still shifts every bit right, so this passes only when the protocol check alone fails the run.
scan-shift-protocol-refuses: $(FLOW_DIR)/final.v $(FLOW_DIR)/7_cts.odb
	$(call scan_shift_run,protocol,,1,+scan_en_lag_ps=4000,^SCAN SHIFT FAIL: 0 bits wrong and [1-9][0-9]* protocol violations)

ALL_TARGETS += scan-shift
