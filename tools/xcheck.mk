XCHECK_DIR := build/xcheck
XCHECK_RTL = $(RTL_FILES)

.PHONY: xcheck xcheck-refuses

# RESET FROM X
# $(1) is the folder, $(2) the runs as design:fsw_ready, $(3) the RTL sources and $(4) 1 where the
# runs must fail. POPPY, CELL_MODELS and MACRO_MODELS come from scan_shift.mk. The clock gate in the
# RTL is a kit cell, so the RTL runs take the cell models too.
define xcheck_runs
	@failed=0; \
	for run in $(2); do \
	    design=$${run%:*}; ready=$${run#*:}; log=$(1)/$$design.ready$$ready.log; \
	    if [ $$design = rtl ]; then sources="$(3)"; else sources=$(1)/synth.v; fi; \
	    start=$$(date +%s); \
	    $(POPPY) sim --threads $(THREADS) -nospecify --top reset_x_tb tests/xcheck/reset_x_tb.sv \
	        $$sources $(MACRO_MODELS) $(CELL_MODELS) +fsw_ready=$$ready > $$log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    grep -E '^ERROR' $$log | head -6; \
	    if [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $$log; then known=1; result="outputs known"; \
	    else known=0; result="outputs unknown or wrong"; fi; \
	    if [ $$known -eq $(4) ]; then failed=1; fi; \
	    echo "  $$design, fsw_ready $$ready: $$result (simulator exit $$status, $$seconds s, $$log)"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "$@: PASS"; else echo "$@: FAIL"; exit 1; fi
endef

# Each design runs with the output link stalled and with it ready, because a register without
# reset can hide behind either.
xcheck: $(FLOW_DIR)/synth.v
	@rm -rf $(XCHECK_DIR)/main
	@mkdir -p $(XCHECK_DIR)/main
	@$(PYTHON) tools/netlist_copy.py $(FLOW_DIR)/synth.v $(XCHECK_DIR)/main/synth.v --rvt-models
	$(call xcheck_runs,$(XCHECK_DIR)/main,rtl:0 rtl:1 synth:0 synth:1,$(XCHECK_RTL),0)

# The RTL with the reset of fsw_valid taken out. With the link stalled the register never loads, so
# this passes only when the check sees fsw_valid at x.
xcheck-refuses:
	@rm -rf $(XCHECK_DIR)/refuses
	@mkdir -p $(XCHECK_DIR)/refuses
	@$(PYTHON) tools/drop_reset.py rtl/ilf_output.sv $(XCHECK_DIR)/refuses/ilf_output.sv fsw_valid
	$(call xcheck_runs,$(XCHECK_DIR)/refuses,rtl:0,$(filter-out rtl/ilf_output.sv,$(XCHECK_RTL)) $(XCHECK_DIR)/refuses/ilf_output.sv,1)

ALL_TARGETS += xcheck
