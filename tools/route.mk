# CORNERS
# The fast corner times hold and writes the fast views. The macros have one view for both corners.
export FLOW_FAST_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
    $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib.gz)))
export FLOW_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FLOW_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_DIR := build/handoff
KLAYOUT := klayout

GDS_RUN = $(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(1) -rd gds=$(2)
HANDOFF_RUN = /usr/bin/time -f "$(1) %e s" -o $(LOGS)/handoff_$(1).time env HANDOFF_DIR=$(HANDOFF_DIR) \
    HANDOFF_CORNER=$(2) HANDOFF_MODE=$(3) $(PNR_RUN) -log $(LOGS)/handoff_$(1).log flow/handoff.tcl > /dev/null

.PHONY: cts global-route detail-route finish eco gds route handoff-views handoff-views-refuses test-pins-refuses clock-check \
    clock-check-refuses check-vt

# CLOCK TREE
$(eval $(call stamp,cts,flow/cts.tcl flow/scan_restitch.tcl flow/hold.tcl $(FLOW_HOOKS) flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/6_detail_place.odb,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/7_cts.odb: $(STAMPS)/cts.sha
	$(call PNR_STAGE,cts)
cts: $(FLOW_DIR)/7_cts.odb
	@cat $(FLOW_DIR)/reports/7_cts/timing.txt

# GLOBAL ROUTE
$(eval $(call stamp,global_route,flow/global_route.tcl flow/hold.tcl $(FLOW_HOOKS) flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/7_cts.odb,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/8_global_route.odb: $(STAMPS)/global_route.sha
	$(call PNR_STAGE,global_route)
global-route: $(FLOW_DIR)/8_global_route.odb
	@cat $(FLOW_DIR)/reports/8_global_route/overflow.txt $(FLOW_DIR)/reports/8_global_route/timing.txt

# DETAILED ROUTE
$(eval $(call stamp,detail_route,flow/detail_route.tcl flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/8_global_route.odb,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/9_detail_route.odb: $(STAMPS)/detail_route.sha
	$(call PNR_STAGE,detail_route)
detail-route: $(FLOW_DIR)/9_detail_route.odb
	@cat $(FLOW_DIR)/reports/9_detail_route/violations.txt $(FLOW_DIR)/reports/9_detail_route/timing.txt

# FILL AND FINAL DATABASE
$(eval $(call stamp,finish,flow/finish.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/9_detail_route.odb,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/10_finish.odb: $(STAMPS)/finish.sha
	$(call PNR_STAGE,finish)
finish: $(FLOW_DIR)/10_finish.odb
$(FLOW_DIR)/10_finish.spef: $(FLOW_DIR)/10_finish.odb ;

# ECO ON THE ROUTED DATABASE
$(eval $(call stamp,eco,flow/eco.tcl flow/hold.tcl $(FLOW_HOOKS) flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/10_finish.odb $(FLOW_DIR)/10_finish.spef,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/11_eco.odb: $(STAMPS)/eco.sha
	$(call PNR_STAGE,eco)
eco: $(FLOW_DIR)/11_eco.odb

# GDS
# Fill writes the first final database and the ECO the last one, so the final files follow the ECO.
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.v: $(FLOW_DIR)/11_eco.odb ;
$(eval $(call stamp,gds,flow/gds_merge.py $(FLOW_DIR)/final.def,$(FLOW_GDS) $(FLOW_LAYERS)))
$(FLOW_DIR)/final.gds: $(STAMPS)/gds.sha
	/usr/bin/time -f "gds %e s" -o $(LOGS)/gds.time $(call GDS_RUN,$(FLOW_DIR)/final.def,$@) > $(LOGS)/gds.log 2>&1
gds: $(FLOW_DIR)/final.gds

route: gds

# HAND-OFF VIEWS
# Netlist, SDC per mode, LEF abstract and SPEF come from one session. Each Liberty view is written in a
# session of its own with one corner and one mode, since with both corners loaded the fast view takes
# the slow clock-to-output.
HANDOFF_SESSION := $(addprefix $(HANDOFF_DIR)/bigfork_ilf,.v .lef _ss.spef _ff.spef $(MODES:%=_%.sdc))
HANDOFF_VIEWS := $(foreach mode,$(MODES),$(foreach corner,ss ff,$(HANDOFF_DIR)/bigfork_ilf_$(mode)_$(corner).lib))

$(HANDOFF_SESSION) &: $(FLOW_DIR)/final.odb flow/handoff.tcl $(MODES:%=constraints/%.sdc)
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	$(call HANDOFF_RUN,views,views)
$(HANDOFF_VIEWS): $(HANDOFF_DIR)/bigfork_ilf_%.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl $(MODES:%=constraints/%.sdc)
	@mkdir -p $(HANDOFF_DIR) $(LOGS)
	$(call HANDOFF_RUN,$*,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)))

BANKMUX_CASES ?= tests/cases/scan_bankmux

# The GDS, and the scan chains in shift order from scan_in to scan_out, for the test team.
$(HANDOFF_DIR)/bigfork_ilf.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/bigfork_ilf_scan_chains.txt: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/scan_chains.txt $@

# The test pin list and the BIST pin list, from the RTL, the constraints of each mode, the interface
# document and the final netlist, whose unused spare flops the test pin list names.
HANDOFF_PINS := $(HANDOFF_DIR)/bigfork_ilf_test_pins.txt $(HANDOFF_DIR)/bigfork_ilf_bist_pins.txt
$(HANDOFF_PINS) &: scripts/test_pins.py $(wildcard rtl/*.sv) doc/interface.rst $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/final.v
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/test_pins.py . $(HANDOFF_PINS) --netlist $(FLOW_DIR)/final.v --chains $(FLOW_DIR)/scan_chains.txt

# The list must refuse constraints that hold scan_en in shift (a copy of them gets the case analysis
# back) and a netlist without spare flops (the synthesized one).
test-pins-refuses: scripts/test_pins.py $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/final.v
	rm -rf $(HANDOFF_DIR)_pins; mkdir -p $(HANDOFF_DIR)_pins/constraints
	ln -s $(abspath rtl doc) $(HANDOFF_DIR)_pins/
	cp $(MODES:%=constraints/%.sdc) $(HANDOFF_DIR)_pins/constraints/
	echo 'set_case_analysis 1 [get_ports scan_en]' >> $(HANDOFF_DIR)_pins/constraints/shift.sdc
	! $(PYTHON) scripts/test_pins.py $(HANDOFF_DIR)_pins $(HANDOFF_DIR)_pins/test_pins.txt $(HANDOFF_DIR)_pins/bist_pins.txt \
	    --netlist $(FLOW_DIR)/final.v 2> $(HANDOFF_DIR)_pins/check.txt
	grep 'shift constraints hold scan_en at 1' $(HANDOFF_DIR)_pins/check.txt
	! $(PYTHON) scripts/test_pins.py . $(HANDOFF_DIR)_pins/test_pins.txt $(HANDOFF_DIR)_pins/bist_pins.txt \
	    --netlist $(FLOW_DIR)/synth.v 2> $(HANDOFF_DIR)_pins/spares.txt
	grep 'has no spare flops' $(HANDOFF_DIR)_pins/spares.txt

# The bank-mux scan patterns, as committed.
$(HANDOFF_DIR)/bigfork_ilf_scan_patterns/patterns.txt: $(wildcard $(BANKMUX_CASES)/*)
	@rm -rf $(HANDOFF_DIR)/bigfork_ilf_scan_patterns
	@mkdir -p $(HANDOFF_DIR)
	cp -r $(BANKMUX_CASES) $(HANDOFF_DIR)/bigfork_ilf_scan_patterns

HANDOFF_FILES := $(HANDOFF_SESSION) $(HANDOFF_VIEWS) $(HANDOFF_PINS) \
    $(addprefix $(HANDOFF_DIR)/bigfork_ilf,.gds _scan_chains.txt _scan_patterns/patterns.txt)
handoff-views: $(HANDOFF_FILES)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --proven $(FLOW_DIR)/final.v
	@cat $(LOGS)/handoff_views.time $(patsubst $(HANDOFF_DIR)/bigfork_ilf_%.lib,$(LOGS)/handoff_%.time,$(HANDOFF_VIEWS))
	@ls -l $(HANDOFF_DIR)

# The check must refuse views that miss a port (one pin goes from a copy of the abstract) and a
# Liberty view that is missing or of the other corner. The pin lists must refuse an interface
# document whose BIST_FAIL table differs from the RTL. Each case works on a copy of the hand-off
# folder whose other files are links.
HANDOFF_COPY = rm -rf $(1); mkdir -p $(1); ln -s $(abspath $(HANDOFF_DIR))/* $(1)/
handoff-views-refuses: $(HANDOFF_FILES)
	$(call HANDOFF_COPY,$(HANDOFF_DIR)_cut)
	rm $(HANDOFF_DIR)_cut/bigfork_ilf.lef
	$(PYTHON) -c "import re,sys; t=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'  PIN fsw_valid\n.*?  END fsw_valid\n', '', t, flags=re.S))" \
	    $(HANDOFF_DIR)/bigfork_ilf.lef $(HANDOFF_DIR)_cut/bigfork_ilf.lef
	! $(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)_cut --proven $(FLOW_DIR)/final.v > $(HANDOFF_DIR)_cut/check.txt
	grep '^FAIL lef/ports .*fsw_valid' $(HANDOFF_DIR)_cut/check.txt
	$(call HANDOFF_COPY,$(HANDOFF_DIR)_views)
	rm $(HANDOFF_DIR)_views/bigfork_ilf_func_ff.lib $(HANDOFF_DIR)_views/bigfork_ilf_bist_ff.lib
	ln -s $(abspath $(HANDOFF_DIR))/bigfork_ilf_bist_ss.lib $(HANDOFF_DIR)_views/bigfork_ilf_bist_ff.lib
	! $(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)_views --proven $(FLOW_DIR)/final.v > $(HANDOFF_DIR)_views/check.txt
	grep '^FAIL lib_func_ff/file' $(HANDOFF_DIR)_views/check.txt
	grep '^FAIL lib_bist_ff/conditions .*PVT_0P63V_100C' $(HANDOFF_DIR)_views/check.txt
	rm -rf $(HANDOFF_DIR)_bist; mkdir -p $(HANDOFF_DIR)_bist
	sed 's/^18          ``u_edge_params``/19          ``u_edge_params``/' doc/interface.rst > $(HANDOFF_DIR)_bist/interface.rst
	! $(PYTHON) scripts/test_pins.py . $(HANDOFF_DIR)_bist/test_pins.txt $(HANDOFF_DIR)_bist/bist_pins.txt \
	    --interface $(HANDOFF_DIR)_bist/interface.rst --netlist $(FLOW_DIR)/final.v 2> $(HANDOFF_DIR)_bist/check.txt
	grep 'BIST_FAIL bit 18 .*u_edge_params' $(HANDOFF_DIR)_bist/check.txt

# CHECKS
# Insertion, skew and slew of the tree at SS, slew at TT and FF too, and the clock gates with their
# stand-ins. CLOCK_DB picks another database, and the limits may be set lower to see the check fail.
CLOCK_DB ?= $(FLOW_DIR)/final.odb
clock-check: $(CLOCK_DB)
	@rm -f $(FLOW_DIR)/reports/clock_check.txt
	CLOCK_DB=$(CLOCK_DB) /usr/bin/time -f "clock_check %e s" -o $(LOGS)/clock_check.time \
	    $(PNR_RUN) -log $(LOGS)/clock_check.log scripts/clock_check.tcl > /dev/null; \
	    status=$$?; cat $(FLOW_DIR)/reports/clock_check.txt $(LOGS)/clock_check.time; exit $$status

# The check must fail once the skew limit lies below the measured skew, once the limit on the gates'
# output slew lies below what the gates give, once the FF slew limit lies below the FF slew, and once a
# spare flop's clock pin is off its tie, since that flop is then neither held nor a sink.
CLOCK_SPARE ?= spare_000_sdfh_1
clock-check-refuses: $(CLOCK_DB)
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_SKEW_PS=5 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL .*skew' $(FLOW_DIR)/reports/clock_check_refuses.txt
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_GATE_SLEW_PS=10 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses_gates.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses_gates.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL .*gate slew' $(FLOW_DIR)/reports/clock_check_refuses_gates.txt
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_FAST_SLEW_PS=30 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses_fast.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses_fast.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL fast slew$$' $(FLOW_DIR)/reports/clock_check_refuses_fast.txt
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_UNTIE_SPARE=$(CLOCK_SPARE) CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses_spare.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses_spare.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL .*coverage' $(FLOW_DIR)/reports/clock_check_refuses_spare.txt

check-vt: $(FLOW_DIR)/final.v
	$(PYTHON) scripts/check_vt.py $<

ALL_TARGETS += route check-vt
