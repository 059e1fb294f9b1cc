include tools/flow.mk

RTL_FILES ?= rtl/ilf_pkg.sv $(filter-out rtl/ilf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MODES := func bist shift
STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

.DEFAULT_GOAL := all
.PHONY: all tool-versions synth floorplan place picture check-floorplan check-floorplan-refuses ci-flow placed-def early clean FORCE
.DELETE_ON_ERROR:

# CONTENT STAMPS
# A stage's stamp holds the hash of its inputs and settings and is rewritten only when that hash
# changes. Make then redoes a stage for new content, never for a new file date alone.
define stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $(STAMPS) $(LOGS)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

PNR_STAGE = /usr/bin/time -f "$(1) %e s" -o $(LOGS)/$(1).time $(PNR_RUN) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null

# SYNTHESIS
$(eval $(call stamp,synth,tools/synth.tcl tools/flow.mk constraints/flow.sdc $(RTL_FILES),$(RTL_FILES)))
$(FLOW_DIR)/synth.v: $(STAMPS)/synth.sha
	/usr/bin/time -f "synth %e s" -o $(LOGS)/synth.time $(SYNTH_RUN) $(RTL_FILES) > $(LOGS)/synth.log 2>&1
synth: $(FLOW_DIR)/synth.v

# FLOORPLAN AND GRID
$(eval $(call stamp,floorplan,flow/floorplan.tcl tools/flow.mk constraints/flow.sdc $(FLOW_DIR)/synth.v))
$(FLOW_DIR)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call PNR_STAGE,floorplan)

$(eval $(call stamp,pdn,flow/pdn.tcl tools/flow.mk $(FLOW_DIR)/1_floorplan.odb))
$(FLOW_DIR)/2_pdn.odb: $(STAMPS)/pdn.sha
	$(call PNR_STAGE,pdn)
floorplan: $(FLOW_DIR)/2_pdn.odb

# SCAN AND PLACEMENT
$(eval $(call stamp,scan_swap,flow/scan_swap.tcl tools/flow.mk $(FLOW_DIR)/2_pdn.odb))
$(FLOW_DIR)/3_scan_swap.odb: $(STAMPS)/scan_swap.sha
	$(call PNR_STAGE,scan_swap)

$(eval $(call stamp,place,flow/place.tcl tools/flow.mk constraints/flow.sdc $(FLOW_DIR)/3_scan_swap.odb))
$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha
	$(call PNR_STAGE,place)

$(eval $(call stamp,scan_stitch,flow/scan_stitch.tcl flow/scan_enable_tree.tcl tools/flow.mk constraints/flow.sdc $(FLOW_DIR)/4_place.odb))
$(FLOW_DIR)/5_scan_stitch.odb: $(STAMPS)/scan_stitch.sha
	$(call PNR_STAGE,scan_stitch)

$(eval $(call stamp,spares,flow/spares.tcl tools/flow.mk constraints/flow.sdc $(FLOW_DIR)/5_scan_stitch.odb))
$(FLOW_DIR)/5_spares.odb: $(STAMPS)/spares.sha
	$(call PNR_STAGE,spares)

$(eval $(call stamp,detail_place,flow/detail_place.tcl tools/flow.mk constraints/flow.sdc $(FLOW_DIR)/5_spares.odb))
$(FLOW_DIR)/6_detail_place.odb: $(STAMPS)/detail_place.sha
	$(call PNR_STAGE,detail_place)

$(eval $(call stamp,report_placed,flow/report_placed.tcl tools/flow.mk $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/6_detail_place.odb))
$(FLOW_DIR)/reports/6_detail_place/timing.txt: $(STAMPS)/report_placed.sha
	$(call PNR_STAGE,report_placed)
place: $(FLOW_DIR)/reports/6_detail_place/timing.txt
	@cat $(FLOW_DIR)/reports/6_detail_place/timing.txt $(FLOW_DIR)/reports/6_detail_place/checks.txt

$(FLOW_DIR)/5_scan_stitch.def $(FLOW_DIR)/5_spares.def $(FLOW_DIR)/6_detail_place.def: %.def: %.odb ;

# PICTURE AND CHECKS
$(eval $(call stamp,picture,flow/picture.tcl tools/flow.mk $(FLOW_DIR)/6_detail_place.def))
$(FLOW_DIR)/placed.png: $(STAMPS)/picture.sha
	/usr/bin/time -f "picture %e s" -o $(LOGS)/picture.time $(IMAGE_RUN) -log $(LOGS)/picture.log flow/picture.tcl > /dev/null
picture: $(FLOW_DIR)/placed.png

# The README's picture is the routed layout at a third of its size, generated here and committed.
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	PICTURE_STAGE=final $(IMAGE_RUN) -log $(LOGS)/final_picture.log flow/picture.tcl > /dev/null
layout-picture: $(FLOW_DIR)/final.png
	$(PYTHON) scripts/shrink_png.py $(FLOW_DIR)/final.png doc/layout.png 3

check-floorplan: $(FLOW_DIR)/6_detail_place.def
	$(PYTHON) flow/check_floorplan.py $<

# The same targets on the finished layout.
.PHONY: check-layout check-layout-refuses
check-layout: $(FLOW_DIR)/final.def
	$(PYTHON) flow/check_floorplan.py $< > $(FLOW_DIR)/reports/check_layout.txt; \
	    status=$$?; cat $(FLOW_DIR)/reports/check_layout.txt; exit $$status

# The check must also refuse a bad layout: the first line buffer is turned from S to N in a copy.
TURN_FROM ?= $(FLOW_DIR)/6_detail_place.def
check-floorplan-refuses: $(TURN_FROM)
	mkdir -p $(FLOW_DIR)/turned
	sed -E '/u_lbuf_chroma_0[.]u_macro fakeram/s/\) S ;/) N ;/' $< > $(FLOW_DIR)/turned/turned.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/turned/turned.def > $(FLOW_DIR)/turned/check.txt
	grep '^FAIL row/orientation .*u_lbuf_chroma_0=N' $(FLOW_DIR)/turned/check.txt

# The leaf rule must refuse a chain that leaves a leaf and comes back: two flops of chain 0 in
# different leaves trade their chain links in a copy of the final layout.
SWAP_FLOPS ?= 100 1000
check-layout-refuses: $(FLOW_DIR)/final.def
	mkdir -p $(FLOW_DIR)/swapped
	$(PYTHON) -c "import re, sys; \
	    names = next(line for line in open(sys.argv[2]) if line.startswith('chain 0 ')).split()[3:]; \
	    a, b = (names[int(n)] for n in sys.argv[4:]); \
	    swap = {f'( {x} {pin} )': f'( {y} {pin} )' for x, y in ((a, b), (b, a)) for pin in ('SI', 'QN')}; \
	    text = re.sub('|'.join(map(re.escape, swap)), lambda m: swap[m.group(0)], open(sys.argv[1]).read()); \
	    open(sys.argv[3], 'w').write(text)" $< $(FLOW_DIR)/scan_chains.txt $(FLOW_DIR)/swapped/swapped.def $(SWAP_FLOPS)
	! $(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/swapped/swapped.def > $(FLOW_DIR)/swapped/check.txt
	rm $(FLOW_DIR)/swapped/swapped.def
	grep '^FAIL scan/leaf_runs' $(FLOW_DIR)/swapped/check.txt

# The spare rules must refuse a layout without one cluster and one whose spare flop has its clock off
# the tie. The cluster nearest to the cell farthest from every cluster goes from one copy, and
# SPARE_FLOP loses its CLK connection in another, so that it counts as a flop in use off every chain.
SPARES_FROM ?= $(FLOW_DIR)/final.def
SPARE_FLOP ?= spare_000_sdfh_1
.PHONY: check-spares-refuses
check-spares-refuses: $(SPARES_FROM)
	rm -rf $(FLOW_DIR)/spares_cut; mkdir -p $(FLOW_DIR)/spares_cut
	$(PYTHON) flow/check_floorplan.py $< > $(FLOW_DIR)/spares_cut/whole.txt || true
	grep '^pass spares/distance' $(FLOW_DIR)/spares_cut/whole.txt
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    far = re.search(r'^pass spares/distance .* farthest (\S+) ', open(sys.argv[2]).read(), re.M).group(1); \
	    place = lambda name: [int(v) for v in re.search(r'^ *- ' + re.escape(name) + r' \S+ .*?[(] (-?\d+) (-?\d+) [)]', text, re.M).groups()]; \
	    x, y = place(far); \
	    spares = re.findall(r'^ *- (spare_(\d+)_\w+) \S+ .*?[(] (-?\d+) (-?\d+) [)]', text, re.M); \
	    cluster = min(spares, key=lambda s: abs(int(s[2]) - x) + abs(int(s[3]) - y))[1]; \
	    print(f'spare cluster {cluster} taken out, nearest to {far}'); \
	    cut = re.sub(r'^ *- spare_' + cluster + r'_\w+ [^;]*;\n', '', text, flags=re.M); \
	    open(sys.argv[3], 'w').write(cut)" $< $(FLOW_DIR)/spares_cut/whole.txt $(FLOW_DIR)/spares_cut/cut.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/spares_cut/cut.def > $(FLOW_DIR)/spares_cut/cut.txt
	grep '^FAIL spares/distance' $(FLOW_DIR)/spares_cut/cut.txt
	sed -E 's/\( $(SPARE_FLOP) CLK \) ?//' $< > $(FLOW_DIR)/spares_cut/untied.def
	! cmp -s $< $(FLOW_DIR)/spares_cut/untied.def
	! $(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/spares_cut/untied.def > $(FLOW_DIR)/spares_cut/untied.txt
	grep '^FAIL scan/coverage .*$(SPARE_FLOP)' $(FLOW_DIR)/spares_cut/untied.txt
	rm $(FLOW_DIR)/spares_cut/cut.def $(FLOW_DIR)/spares_cut/untied.def

# Synthesis through the stitched global placement and the spares, held to the constraint, macro and
# supply checks.
ci-flow: $(FLOW_DIR)/5_spares.odb
	FLOW_STAGE=5_spares FLOW_STRICT=1 $(PNR_RUN) -log $(LOGS)/ci_checks.log flow/report_placed.tcl > /dev/null
	$(PYTHON) flow/check_floorplan.py $(FLOW_DIR)/reports/5_spares/legalized.def
	$(MAKE) --no-print-directory check-floorplan-refuses TURN_FROM=$(FLOW_DIR)/reports/5_spares/legalized.def
	$(MAKE) --no-print-directory check-spares-refuses SPARES_FROM=$(FLOW_DIR)/reports/5_spares/legalized.def

tool-versions:
	@$(TOOL_VERSIONS)

# CLOCK GATES
# doc/clock_gates.rst is generated from the synthesized netlist and committed. The check fails when
# the netlist's gates and flops differ from it.
.PHONY: gate-table
gate-table: $(FLOW_DIR)/synth.v
	@mkdir -p build/units
	@$(PYTHON) scripts/gate_table.py $< --out build/units/clock_gates.rst
	@if diff -q doc/clock_gates.rst build/units/clock_gates.rst > /dev/null; then \
	    echo "$@: PASS (doc/clock_gates.rst as generated)"; \
	else echo "$@: FAIL (doc/clock_gates.rst differs from build/units/clock_gates.rst)"; exit 1; fi

# SIGN-OFF HOOKS
placed-def: $(FLOW_DIR)/6_detail_place.def
early: placed-def
	$(EARLY_RUN) $(FLOW_DIR)/6_detail_place.def

clean:
	rm -rf $(FLOW_DIR)/stamps $(FLOW_DIR)/logs $(FLOW_DIR)/reports $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def \
	    $(FLOW_DIR)/*.v $(FLOW_DIR)/*.rpt $(FLOW_DIR)/*.json $(FLOW_DIR)/*.txt $(FLOW_DIR)/*.png $(FLOW_DIR)/turned \
	    $(FLOW_DIR)/swapped $(FLOW_DIR)/spares_cut

# MODEL, BENCH AND SIGN-OFF
include model/model.mk

.PHONY: bench bist-fault function ci
bench:
	bash tools/run_bench.sh

bist-fault:
	bash tools/run_bench.sh --runs bist

# The sign-off command's function checks on the RTL and bench, with their own output folder.
function:
	$(SIGNOFF) run signoff/bigfork_ilf.toml --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/function

# The whole sign-off: the base's layout to GDS, the project's own checks (the final netlist's
# equivalence with the RTL among them) and the sign-off command, then the same for the ECO.
# Every check runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 6
.PHONY: signoff
signoff: route
	@status=0; \
	for check in gate-table equiv-synth equiv-synth-refuses equiv-placed equiv-refuses equiv-final \
	    equiv-final-refuses clock-check clock-check-refuses check-vt check-layout scan-shift scan-shift-refuses \
	    scan-shift-protocol-refuses test-pins-refuses scan-patterns \
	    scan-bankmux scan-bankmux-refuses xcheck cell-count cell-count-refuses check-layout-refuses check-spares-refuses \
	    chain-report; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(SIGNOFF) run signoff/bigfork_ilf.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	for check in power-classes gate-duty repair-causes hold-drift; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	exit $$status

# POWER BY CLASS AND GATE DUTY
# Both read the sign-off command's power check: its instance table, its figures and the workload's
# activity on the final netlist.
SIGNOFF_OUT := build/signoff/bigfork_ilf
.PHONY: power-classes gate-duty
power-classes: $(FLOW_DIR)/final.v
	@$(PYTHON) scripts/power_classes.py --instances $(SIGNOFF_OUT)/power/instances.tsv \
	    --report $(SIGNOFF_OUT)/report.json --netlist $< --json build/power_classes.json > build/power_classes.txt; \
	    status=$$?; cat build/power_classes.txt; exit $$status

gate-duty: $(FLOW_DIR)/final.v
	@$(PYTHON) scripts/gate_duty.py --activity $(SIGNOFF_OUT)/activity/activity.tcl --netlist $< > build/gate_duty.txt; \
	    status=$$?; cat build/gate_duty.txt; exit $$status

# What CI runs on every landing.
ci:
	bash scripts/ci.sh

# RELEASE 1.3 ECO: SOURCES AND SYNTHESIS
# The ECO's RTL, model, bench and case changes are patches in eco/, applied to a copy of the base
# files in the ECO's build folder. The patched RTL is synthesized there with the base's script.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(filter $(wildcard eco/*.patch),eco/rtl.patch eco/model.patch eco/cases.patch eco/tb.patch \
    eco/scan_bankmux.patch)
ECO_BASE_FILES := $(RTL_FILES) $(wildcard model/*.py model/*.mk) tb/bench.f tb/bigfork_ilf_tb.sv \
    $(wildcard tb/models/*.sv tb/cells/*.sv) tools/run_bench.sh design.json
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
.PHONY: eco-src eco-synth

# $(1) is the copy's folder, $(2) the patches applied to it.
define eco_copy
	rm -rf $(1)
	mkdir -p $(1)/tools
	cp -r rtl model tb tests design.json $(1)/
	cp tools/run_bench.sh $(1)/tools/
	for patch in $(2); do patch -p1 -s -d $(1) < $$patch || exit 1; done
endef

$(eval $(call stamp,eco_src,$(ECO_PATCHES) $(ECO_BASE_FILES) $(shell find tests/cases -type f 2>/dev/null | sort)))
$(ECO_SRC)/applied: $(STAMPS)/eco_src.sha
	$(call eco_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@
$(ECO_RTL): $(ECO_SRC)/applied ;
eco-src: $(ECO_SRC)/applied

$(eval $(call stamp,eco_synth,tools/synth.tcl tools/flow.mk constraints/flow.sdc $(ECO_RTL),$(RTL_FILES)))
$(ECO_BUILD)/synth/synth.v: $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_BUILD)/synth
	/usr/bin/time -f "eco_synth %e s" -o $(LOGS)/eco_synth.time $(GATESYN) tools/synth.tcl $(THREADS) $(ECO_BUILD)/synth \
	    $(ECO_RTL) > $(LOGS)/eco_synth.log 2>&1
eco-synth: $(ECO_BUILD)/synth/synth.v

# RELEASE 1.3 ECO: BENCH
# The ECO's runs play in the patched copy. Each of them must also fail in a copy that has every
# patch but the RTL's, so the target refuses when any run passes there.
ECO_UNPATCHED_SRC := $(ECO_BUILD)/src_without_rtl
.PHONY: eco-bench eco-bench-main eco-bench-refuses

eco-bench: $(ECO_SRC)/applied
	cd $(ECO_SRC) && bash tools/run_bench.sh --runs eco

eco-bench-main: $(ECO_SRC)/applied
	cd $(ECO_SRC) && bash tools/run_bench.sh
	@grep -h '^FIGURE' $(ECO_SRC)/build/tb/logs/verilator/test=workload.log $(ECO_SRC)/build/tb/logs/verilator/test=bist.log

eco-bench-refuses: $(STAMPS)/eco_src.sha
	$(call eco_copy,$(ECO_UNPATCHED_SRC),$(filter-out eco/rtl.patch,$(ECO_PATCHES)))
	-cd $(ECO_UNPATCHED_SRC) && bash tools/run_bench.sh --runs eco > run_eco.txt
	cat $(ECO_UNPATCHED_SRC)/run_eco.txt
	grep -q '^0 passed, [1-9][0-9]* failed' $(ECO_UNPATCHED_SRC)/run_eco.txt

# The same six runs on the ECO's netlists, synthesized and final, in the four-state simulator with the
# kit's cell models and no delays. The base's final netlist must fail every one of them.
ECO_RUNS := deblock_off deblock_cleared deblock_write deblock_reset deblock_bist deblock_regs
ECO_GATE_DIR := $(ECO_BUILD)/bench_netlists
ECO_GATE_BENCH = $(addprefix $(ECO_SRC)/tb/models/,bist_fault_pkg.sv sram_behavior.sv fakeram_256x128.sv fakeram_256x64.sv \
    fakeram7_128x64.sv) $(ECO_SRC)/tb/bigfork_ilf_tb.sv
define eco_gate_runs
	@mkdir -p $(ECO_GATE_DIR)/$(1)
	@$(PYTHON) tools/netlist_copy.py $(2) $(ECO_GATE_DIR)/$(1)/net.v --rvt-models > /dev/null
	@failed=0; passed=0; \
	for run in $(ECO_RUNS); do \
	  $(POPPY) sim --threads $(THREADS) -nospecify --top bigfork_ilf_tb $(ECO_GATE_BENCH) $(ECO_GATE_DIR)/$(1)/net.v \
	      $(CELL_MODELS) +test=$$run +cases=$(ECO_SRC)/tests/cases +period_ns=1.0 > $(ECO_GATE_DIR)/$(1)/$$run.log 2>&1; \
	  status=$$?; last=$$(grep -v '^\s*$$' $(ECO_GATE_DIR)/$(1)/$$run.log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "  PASS $$run"; passed=$$((passed + 1)); \
	  else echo "  FAIL $$run (exit $$status, $$last)"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	if [ $(3) = pass ]; then [ $$failed -eq 0 ]; else [ $$passed -eq 0 ]; fi
endef
.PHONY: eco-bench-netlists eco-bench-netlists-refuses
eco-bench-netlists: eco-inputs
	$(call eco_gate_runs,synth,$(ECO_BUILD)/synth/synth.v,pass)
	$(call eco_gate_runs,final,$(ECO_DIR)/final.v,pass)

eco-bench-netlists-refuses: eco-inputs
	$(call eco_gate_runs,base,$(ECO_BASE)/final.v,fail)

# RELEASE 1.3 ECO: THE CHANGE ON THE BASE'S SPARE CELLS
# The edit connects spare cells of the base's final database and destroys the wires of every net
# that gains or loses a pin. The routing stages after it come from tools/eco.mk. The ECO routes on
# M2 to M5, so that M6, M7 and their vias keep the base's masks.
ECO_BASE ?= $(FLOW_DIR)
ECO_DIR := $(ECO_BUILD)/flow
ECO_LAYERS := M2-M5
.PHONY: eco-edit
$(eval $(call stamp,eco1_edit,flow/eco1_edit.tcl tools/flow.mk $(ECO_BASE)/final.odb $(ECO_BASE)/scan_chains.txt))
$(ECO_DIR)/1_edit.odb $(ECO_DIR)/1_edit.def $(ECO_DIR)/touched_nets.txt &: $(STAMPS)/eco1_edit.sha
	@mkdir -p $(ECO_DIR)
	ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) /usr/bin/time -f "eco1_edit %e s" -o $(LOGS)/eco1_edit.time \
	    $(PNR_RUN) -log $(LOGS)/eco1_edit.log flow/eco1_edit.tcl > /dev/null
	@tail -2 $(ECO_DIR)/edits.txt
eco-edit: $(ECO_DIR)/1_edit.odb

# RELEASE 1.3 ECO: CHECKS ON THE ECO'S LAYOUT
# The base's checks run on the ECO's files through a second make whose flow folder is the ECO's. The
# files that the base's stages would make there are taken as they are (make -o), so that the second
# make never starts a stage of the flow. The base's floorplan record and spare list go with them.
ECO_REPORTS := $(ECO_DIR)/reports
ECO_FIXED := $(addprefix -o $(ECO_DIR)/,final.v final.odb final.def final.gds 7_cts.odb 11_eco.odb synth.v)
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL)" REPORTS_DIR=$(ECO_REPORTS) \
    SCAN_DIR=$(ECO_BUILD)/scan BANKMUX_DIR=$(ECO_BUILD)/scan_bankmux BANKMUX_CASES=$(ECO_SRC)/tests/cases/scan_bankmux \
    XCHECK_DIR=$(ECO_BUILD)/xcheck HANDOFF_DIR=$(ECO_BUILD)/handoff $(ECO_FIXED)
.PHONY: eco-patterns-patch eco-design eco-inputs eco-clock-check eco-check-layout eco-check-layout-refuses eco-scan-shift eco-scan-patterns \
    eco-scan-bankmux eco-xcheck eco-cell-count signoff-eco

$(ECO_BUILD)/design.json: scripts/eco_design.py design.json $(ECO_SRC)/applied
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC) $@
eco-design: $(ECO_BUILD)/design.json

$(ECO_DIR)/synth.v: $(ECO_BUILD)/synth/synth.v
	cp $< $@
$(ECO_DIR)/floorplan.json $(ECO_DIR)/spares.txt: $(ECO_DIR)/%: $(ECO_BASE)/%
	cp $< $@
eco-inputs: $(ECO_DIR)/final.gds $(ECO_DIR)/synth.v $(ECO_DIR)/floorplan.json $(ECO_DIR)/spares.txt $(ECO_BUILD)/design.json

eco-clock-check: eco-inputs
	@$(ECO_MAKE) clock-check CLOCK_DB=$(ECO_DIR)/final.odb

eco-check-layout: eco-inputs
	@mkdir -p $(ECO_REPORTS)
	@$(ECO_MAKE) check-layout

# A spare that the change uses must be on a chain: the first new flop loses its scan input in a copy.
eco-check-layout-refuses: eco-inputs
	@mkdir -p $(ECO_REPORTS)/refused
	flop=$$(awk 'NR == 1 { print $$1 }' $(ECO_DIR)/registers.txt); \
	sed -E "s/\( $$flop SI \) ?//" $(ECO_DIR)/final.def > $(ECO_REPORTS)/refused/off_chain.def; \
	! cmp -s $(ECO_DIR)/final.def $(ECO_REPORTS)/refused/off_chain.def && \
	! $(PYTHON) flow/check_floorplan.py $(ECO_REPORTS)/refused/off_chain.def $(ECO_DIR)/floorplan.json \
	    > $(ECO_REPORTS)/refused/off_chain.txt && \
	grep "^FAIL scan/coverage .*$$flop" $(ECO_REPORTS)/refused/off_chain.txt
	rm $(ECO_REPORTS)/refused/off_chain.def

eco-scan-shift: eco-inputs
	@$(ECO_MAKE) scan-shift

eco-scan-patterns: eco-inputs
	@$(ECO_MAKE) scan-patterns

eco-scan-bankmux: eco-inputs
	@$(ECO_MAKE) scan-bankmux scan-bankmux-refuses

eco-xcheck: eco-inputs
	@$(ECO_MAKE) xcheck

# The stages before the ECO are the base's, so the accounting reads the base's stage lists with the
# ECO's final database last.
eco-cell-count: eco-inputs
	@mkdir -p $(ECO_REPORTS)/cells $(ECO_REPORTS)/logs
	CELLS_DB=$(ECO_DIR)/final.odb CELLS_LIST=$(ECO_REPORTS)/cells/final.txt \
	    $(PNR_RUN) -log $(ECO_REPORTS)/logs/cells_final.log flow/list_cells.tcl > /dev/null
	$(PYTHON) flow/count_cells.py --synth $(ECO_BASE)/synth.v --netlist $(ECO_DIR)/final.v --spares $(ECO_BASE)/spares.txt \
	    --out $(ECO_REPORTS)/cell_count.txt $(CELL_LIMITS) \
	    $(foreach stage,$(filter-out final,$(CELL_STAGES)),$(stage)=$(REPORTS_DIR)/cells/$(stage).txt) \
	    final=$(ECO_REPORTS)/cells/final.txt; status=$$?; cat $(ECO_REPORTS)/cell_count.txt; exit $$status

# The bank-mux patterns for the ECO's chains are a case patch, generated here from the ECO's final
# netlist and chain file and committed as eco/scan_bankmux.patch.
eco-patterns-patch: eco-inputs
	rm -rf $(ECO_BUILD)/patterns_patch
	mkdir -p $(ECO_BUILD)/patterns_patch/a/tests/cases $(ECO_BUILD)/patterns_patch/b/tests/cases
	cp -r tests/cases/scan_bankmux $(ECO_BUILD)/patterns_patch/a/tests/cases/
	$(PYTHON) scripts/scan_patterns.py --chains $(ECO_DIR)/scan_chains.txt --netlist $(ECO_DIR)/final.v \
	    --out $(ECO_BUILD)/patterns_patch/b/tests/cases/scan_bankmux > $(ECO_BUILD)/patterns_patch/patterns.log
	cp tests/cases/scan_bankmux/README.rst $(ECO_BUILD)/patterns_patch/b/tests/cases/scan_bankmux/
	cd $(ECO_BUILD)/patterns_patch && { diff -ruN a b; test $$? -le 1; } | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/; /^diff -ruN/d' > patch
	mv $(ECO_BUILD)/patterns_patch/patch eco/scan_bankmux.patch
	@grep -c '^+++ ' eco/scan_bankmux.patch

# Setup and hold through every net that the change made, by mode and corner.
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/final.odb flow/eco1_paths.tcl
	FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) $(PNR_RUN) -log $(ECO_DIR)/logs/eco1_paths.log flow/eco1_paths.tcl > /dev/null
	@cat $(ECO_REPORTS)/eco1_paths/new_paths.txt

# RELEASE 1.3 ECO: SIGN-OFF
# The ECO's layout from the base's final database, the project's checks on it, then the sign-off
# command with the ECO's configuration. Every check runs, and the target fails if any failed.
ECO_CHECKS := eco-check eco-check-refuses eco-paths equiv-eco equiv-eco-refuses eco-clock-check eco-check-layout \
    eco-check-layout-refuses eco-scan-shift eco-scan-patterns eco-scan-bankmux eco-xcheck eco-cell-count eco-bench \
    eco-bench-main eco-bench-refuses eco-bench-netlists eco-bench-netlists-refuses
signoff-eco: eco-inputs
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(SIGNOFF) run signoff/bigfork_ilf_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# The README's picture is the ECO's layout, release 1.3.
.PHONY: eco-layout-picture
eco-layout-picture: eco-inputs
	@$(ECO_MAKE) layout-picture

# doc/spares.png shows the spare clusters (blue) and the spares that the ECO uses (red), drawn
# from the ECO's final DEF by scripts/spare_picture.py and committed.
.PHONY: spare-picture
spare-picture: eco-inputs
	grep '^spares used' $(ECO_DIR)/edits.txt | cut -d: -f2 | tr ' ' '\n' | grep . > $(ECO_DIR)/spares_used.txt
	$(PYTHON) scripts/spare_picture.py $(ECO_DIR)/final.def doc/spares.png --lef $(FLOW_LEFS) --used $(ECO_DIR)/spares_used.txt

# RELEASE 1.3 HAND-OFF
# Release 1.3 is the ECO's layout, so its views come from the ECO's database, with its chains, its
# bank-mux patterns and a test pin list that gives the used spares' chain positions.
.PHONY: handoff handoff-refuses
handoff: eco-inputs
	@$(ECO_MAKE) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views

handoff-refuses: eco-inputs
	@$(ECO_MAKE) HANDOFF_DIR=$(HANDOFF_DIR) handoff-views-refuses

# Further tools/*.mk files add their targets to ALL_TARGETS. The routing include comes first,
# because the ECO's stamps read the corner and GDS lists that it sets; a sub-make would otherwise
# take them from the environment and the top level would see them empty.
ALL_TARGETS := place picture check-floorplan handoff
-include tools/route.mk
-include $(filter-out tools/flow.mk tools/route.mk,$(wildcard tools/*.mk))
all: $(ALL_TARGETS)
