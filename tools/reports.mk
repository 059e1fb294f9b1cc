# LAYOUT REPORTS
# These read the signed-off databases as they stand. No target here depends on a file under build/flow,
# so that a report can never start a stage of the flow again.
REPORTS_DIR := build/reports
CELL_STAGES := 1_floorplan 4_place 5_scan_stitch 5_spares 6_detail_place 7_cts 8_global_route 10_finish final
# The router's check of run 006 named this box as the tightest area after global routing.
CONGESTION_BOX ?= 193.8 115.1 196.1 117.4

.PHONY: memory-paths memory-paths-refuses enable-slack enable-slack-refuses cell-count cell-count-refuses \
    repair-causes hold-drift congestion-picture chain-report chain-report-refuses

# MEMORY PATHS
memory-paths:
	@mkdir -p $(REPORTS_DIR)/logs
	@rm -f $(REPORTS_DIR)/memory_paths.txt $(REPORTS_DIR)/memory_paths_summary.txt
	$(PNR_RUN) -log $(REPORTS_DIR)/logs/memory_paths.log flow/report_memory_paths.tcl > /dev/null; \
	    status=$$?; cat $(REPORTS_DIR)/memory_paths_summary.txt; exit $$status

# The report must fail when a group of registers is missing: the luma read's capture registers are
# renamed in a copy of the final database.
memory-paths-refuses:
	rm -rf $(REPORTS_DIR)/refuses/memory; mkdir -p $(REPORTS_DIR)/refuses/memory
	echo 'read_db $(FLOW_DIR)/final.odb; foreach inst [[ord::get_db_block] getInsts] { set name [$$inst getName]; if {[string match *luma_slot* $$name]} { $$inst rename [string map {luma_slot luma_slab} $$name] } }; write_db $(REPORTS_DIR)/refuses/memory/renamed.odb' \
	    > $(REPORTS_DIR)/refuses/memory/rename.tcl
	$(PNR_RUN) -log $(REPORTS_DIR)/refuses/memory/rename.log $(REPORTS_DIR)/refuses/memory/rename.tcl > /dev/null
	! env MEMORY_DB=$(REPORTS_DIR)/refuses/memory/renamed.odb MEMORY_REPORTS=$(REPORTS_DIR)/refuses/memory \
	    $(PNR_RUN) -log $(REPORTS_DIR)/refuses/memory/memory_paths.log flow/report_memory_paths.tcl > /dev/null
	grep '^FAIL no cells match .*luma_slot' $(REPORTS_DIR)/refuses/memory/memory_paths.txt
	rm -f $(REPORTS_DIR)/refuses/memory/renamed.odb

# ENABLE SLACK
# The hold muxes of the enabled registers, grouped by enable, with the worst setup slack through the
# enable pins in func and bist at SS. The table is written under $(FLOW_DIR)/reports.
ENABLE_REPORT ?= $(FLOW_DIR)/reports/enable_slack.txt
enable-slack:
	@mkdir -p $(REPORTS_DIR)/logs
	@rm -f $(ENABLE_REPORT)
	ENABLE_REPORT=$(ENABLE_REPORT) $(PNR_RUN) -log $(REPORTS_DIR)/logs/enable_slack.log flow/report_enable_slack.tcl > /dev/null; \
	    status=$$?; cat $(ENABLE_REPORT); exit $$status

# The report must fail on a database without scan flops: the floorplan's, taken before the scan swap.
enable-slack-refuses:
	rm -rf $(REPORTS_DIR)/refuses/enable; mkdir -p $(REPORTS_DIR)/refuses/enable
	! env ENABLE_DB=$(FLOW_DIR)/1_floorplan.odb ENABLE_REPORT=$(REPORTS_DIR)/refuses/enable/enable_slack.txt \
	    $(PNR_RUN) -log $(REPORTS_DIR)/refuses/enable/enable_slack.log flow/report_enable_slack.tcl > /dev/null
	grep '^FAIL no scan flops' $(REPORTS_DIR)/refuses/enable/enable_slack.txt

# CELL ACCOUNTING
# Each stage's database is listed in a session of its own, since a session holds one design. The
# release's limits on routed cells, hold buffers and scan-enable buffers fail the target when over.
CELL_LIMITS := --max routed=84000 --max hold=5000 --max scan-enable=1000
cell-count:
	@mkdir -p $(REPORTS_DIR)/cells $(REPORTS_DIR)/logs
	@for stage in $(CELL_STAGES); do \
	    CELLS_DB=$(FLOW_DIR)/$$stage.odb CELLS_LIST=$(REPORTS_DIR)/cells/$$stage.txt \
	        $(PNR_RUN) -log $(REPORTS_DIR)/logs/cells_$$stage.log flow/list_cells.tcl > /dev/null || exit 1; \
	done
	$(PYTHON) flow/count_cells.py --synth $(FLOW_DIR)/synth.v --netlist $(FLOW_DIR)/final.v --spares $(FLOW_DIR)/spares.txt \
	    --out $(REPORTS_DIR)/cell_count.txt $(CELL_LIMITS) $(foreach stage,$(CELL_STAGES),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt)

# The accounting must fail on a netlist that is not the final database's (the synthesized one), on a
# hold limit below the count, on a spare that went missing and on a spare input left on no net. The
# last two work on copies: one spare goes from the final list and netlist, and another spare's input
# is taken off its tie.
SPARE_GONE ?= spare_000_nand2_1
SPARE_FLOATING ?= spare_001_inv_1
REFUSE_CELLS := $(REPORTS_DIR)/refuses/cells
EARLIER_LISTS = $(foreach stage,$(filter-out final,$(CELL_STAGES)),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt)
cell-count-refuses:
	@mkdir -p $(REFUSE_CELLS)
	! $(PYTHON) flow/count_cells.py --synth $(FLOW_DIR)/synth.v --netlist $(FLOW_DIR)/synth.v --spares $(FLOW_DIR)/spares.txt \
	    --out $(REFUSE_CELLS)/cell_count.txt \
	    $(foreach stage,$(CELL_STAGES),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt) > /dev/null
	grep '^FAIL database and netlist differ' $(REFUSE_CELLS)/cell_count.txt
	! $(PYTHON) flow/count_cells.py --synth $(FLOW_DIR)/synth.v --netlist $(FLOW_DIR)/final.v --spares $(FLOW_DIR)/spares.txt \
	    --out $(REFUSE_CELLS)/cell_limit.txt --max hold=10 \
	    $(foreach stage,$(CELL_STAGES),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt) > /dev/null
	grep '^FAIL hold: .* over the limit of 10' $(REFUSE_CELLS)/cell_limit.txt
	grep -v '^$(SPARE_GONE) ' $(REPORTS_DIR)/cells/final.txt > $(REFUSE_CELLS)/final_gone.txt
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    cut = re.sub(r'^[ \t]*\w+[ \t]+' + sys.argv[3] + r'[ \t]*[(].*?[)];\n', '', text, count=1, flags=re.M | re.S); \
	    assert cut != text; open(sys.argv[2], 'w').write(cut)" $(FLOW_DIR)/final.v $(REFUSE_CELLS)/gone.v $(SPARE_GONE)
	! $(PYTHON) flow/count_cells.py --synth $(FLOW_DIR)/synth.v --netlist $(REFUSE_CELLS)/gone.v --spares $(FLOW_DIR)/spares.txt \
	    --out $(REFUSE_CELLS)/spare_gone.txt $(EARLIER_LISTS) final=$(REFUSE_CELLS)/final_gone.txt > /dev/null
	grep '^FAIL spares: 1 of [0-9]* spare cells .* missing from the final database .*$(SPARE_GONE)' $(REFUSE_CELLS)/spare_gone.txt
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    cut = re.sub(r'(' + sys.argv[3] + r'[ \t]*[(])[.]A[(]\w+[)]', r'\1', text, count=1); \
	    assert cut != text; open(sys.argv[2], 'w').write(cut)" $(FLOW_DIR)/final.v $(REFUSE_CELLS)/floating.v $(SPARE_FLOATING)
	! $(PYTHON) flow/count_cells.py --synth $(FLOW_DIR)/synth.v --netlist $(REFUSE_CELLS)/floating.v --spares $(FLOW_DIR)/spares.txt \
	    --out $(REFUSE_CELLS)/spare_floating.txt $(foreach stage,$(CELL_STAGES),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt) > /dev/null
	grep '^FAIL spares: 1 spare cells with an input on no net .*$(SPARE_FLOATING)' $(REFUSE_CELLS)/spare_floating.txt
	rm $(REFUSE_CELLS)/gone.v $(REFUSE_CELLS)/floating.v

# REPAIR BUFFERS AND HOLD DRIFT
# The repair buffers of the final netlist by the stage that made them and what they serve, from the
# stage lists of the cell accounting. The hold drift compares each stage's hold slack after its repair
# with the next estimate and with the routed one.
repair-causes:
	@test -f $(REPORTS_DIR)/cells/final.txt || { echo "repair-causes: run make cell-count first"; exit 1; }
	cd scripts && $(PYTHON) repair_causes.py --netlist ../$(FLOW_DIR)/final.v --def ../$(FLOW_DIR)/final.def \
	    $(foreach stage,$(CELL_STAGES),$(stage)=../$(REPORTS_DIR)/cells/$(stage).txt) > ../$(REPORTS_DIR)/repair_causes.txt; \
	    status=$$?; cat ../$(REPORTS_DIR)/repair_causes.txt; exit $$status

HOLD_LISTS := $(FLOW_DIR)/reports
hold-drift:
	$(PYTHON) scripts/hold_drift.py \
	    tree=$(HOLD_LISTS)/7_cts/hold_after.txt:global_route=$(HOLD_LISTS)/8_global_route/hold_before.txt \
	    global_route=$(HOLD_LISTS)/8_global_route/hold_after.txt:routed=$(HOLD_LISTS)/11_eco/hold_before.txt \
	    eco=$(HOLD_LISTS)/11_eco/hold_after.txt:routed_again=$(HOLD_LISTS)/11_eco/hold_final.txt \
	    tree=$(HOLD_LISTS)/7_cts/hold_after.txt:final=$(HOLD_LISTS)/11_eco/hold_final.txt \
	    global_route=$(HOLD_LISTS)/8_global_route/hold_after.txt:final=$(HOLD_LISTS)/11_eco/hold_final.txt \
	    > $(REPORTS_DIR)/hold_drift.txt; status=$$?; cat $(REPORTS_DIR)/hold_drift.txt; exit $$status

# CONGESTION PICTURE
# The picture is committed as doc/congestion.png. The figures beside it count the final wires in the box.
congestion-picture:
	@mkdir -p $(REPORTS_DIR)/congestion $(REPORTS_DIR)/logs
	CONGESTION_DB=$(FLOW_DIR)/8_global_route.odb CONGESTION_OUT=$(REPORTS_DIR)/congestion CONGESTION_BOX="$(CONGESTION_BOX)" \
	    $(PNR_RUN) -log $(REPORTS_DIR)/logs/congestion_map.log flow/congestion_map.tcl > /dev/null
	$(PYTHON) flow/congestion_picture.py $(REPORTS_DIR)/congestion/gcells.txt doc/congestion.png --box $(CONGESTION_BOX) \
	    --def $(FLOW_DIR)/final.def --report $(REPORTS_DIR)/congestion/figures.txt
	@cat $(REPORTS_DIR)/congestion/hotspot.txt

# CHAIN REPORT
# Length, leaf crossings and wire of each chain, from a DEF and the chain file written with it.
CHAIN_DEF ?= $(FLOW_DIR)/final.def
CHAIN_FILE ?= $(FLOW_DIR)/scan_chains.txt
CHAIN_REPORT ?= $(REPORTS_DIR)/chain_report.txt
chain-report:
	@mkdir -p $(dir $(CHAIN_REPORT))
	@$(PYTHON) scripts/chain_report.py $(CHAIN_DEF) $(CHAIN_FILE) --out $(CHAIN_REPORT)

# The report must fail when the chain file names flops that the DEF lacks: the floorplan's, taken
# before the scan swap.
chain-report-refuses:
	@mkdir -p $(REPORTS_DIR)/refuses/chains
	! $(PYTHON) scripts/chain_report.py $(FLOW_DIR)/1_floorplan.def $(CHAIN_FILE) > $(REPORTS_DIR)/refuses/chains/report.txt
	grep '^FAIL chain 0: .* flops not in' $(REPORTS_DIR)/refuses/chains/report.txt
