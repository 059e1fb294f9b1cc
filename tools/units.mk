# CELLS BY UNIT
# The same synthesis with every module kept and optimised across borders gives the flat netlist's cells,
# grouped by module, for the plan's size table.
UNITS_DIR := build/units

$(UNITS_DIR)/synth_cells.rpt: $(FLOW_DIR)/synth.v tools/synth_units.tcl
	@mkdir -p $(UNITS_DIR)
	$(GATESYN) tools/synth_units.tcl $(THREADS) $(UNITS_DIR) $(RTL_FILES) > $(UNITS_DIR)/synth.log 2>&1

.PHONY: unit-counts
unit-counts: $(UNITS_DIR)/synth_cells.rpt
	$(PYTHON) scripts/unit_counts.py --flat $(FLOW_DIR)/synth_counts.rpt --netlist $(FLOW_DIR)/synth.v $< $(RTL_FILES) > $(UNITS_DIR)/unit_counts.txt; \
	    status=$$?; cat $(UNITS_DIR)/unit_counts.txt; exit $$status
ALL_TARGETS += unit-counts
