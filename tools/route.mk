# CORNERS
# The fast corner times hold and writes the fast views. The macros have one view for both corners.
export FLOW_FAST_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib \
    $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_2[12]*.lib.gz)))
export FLOW_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export FLOW_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt
HANDOFF_DIR := build/handoff
KLAYOUT := klayout

GDS_RUN = $(KLAYOUT) -zz -r flow/gds_merge.py -rd def=$(1) -rd gds=$(2)
HANDOFF_RUN = env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(1) HANDOFF_MODE=$(if $(2),$(2),func) \
    $(PNR_RUN) -log $(LOGS)/handoff_$(1)$(2).log flow/handoff.tcl > /dev/null

.PHONY: cts global-route detail-route finish eco gds route handoff handoff-refuses clock-check clock-check-refuses check-vt

# CLOCK TREE
$(eval $(call stamp,cts,flow/cts.tcl flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/6_detail_place.odb,$(FLOW_FAST_LIBS)))
$(FLOW_DIR)/7_cts.odb: $(STAMPS)/cts.sha
	$(call PNR_STAGE,cts)
cts: $(FLOW_DIR)/7_cts.odb
	@cat $(FLOW_DIR)/reports/7_cts/timing.txt

# GLOBAL ROUTE
$(eval $(call stamp,global_route,flow/global_route.tcl flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/7_cts.odb,$(FLOW_FAST_LIBS)))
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
$(eval $(call stamp,eco,flow/eco.tcl flow/corners.tcl flow/mode_timing.tcl tools/flow.mk constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(FLOW_DIR)/10_finish.odb $(FLOW_DIR)/10_finish.spef,$(FLOW_FAST_LIBS)))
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
# Netlist, SDC per mode, LEF abstract and SPEF come from one session. Each corner's Liberty is written in
# a session of its own, since with both loaded the fast view takes the slow clock-to-output.
$(HANDOFF_DIR)/bigfork_ilf.v: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,views)
$(HANDOFF_DIR)/bigfork_ilf_ss.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,ss)
$(HANDOFF_DIR)/bigfork_ilf_ff.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,ff)
$(HANDOFF_DIR)/bigfork_ilf_shift_ss.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,ss,shift)
$(HANDOFF_DIR)/bigfork_ilf_shift_ff.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	$(call HANDOFF_RUN,ff,shift)

# The GDS, and the scan chains in shift order from scan_in to scan_out, for the test team.
$(HANDOFF_DIR)/bigfork_ilf.gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/bigfork_ilf_scan_chains.txt: $(FLOW_DIR)/final.odb
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/scan_chains.txt $@

# The test pin list, from the RTL, the constraints of each mode and the interface document.
$(HANDOFF_DIR)/bigfork_ilf_test_pins.txt: scripts/test_pins.py rtl/bigfork_ilf.sv rtl/ilf_regs.sv doc/interface.rst \
    $(MODES:%=constraints/%.sdc)
	@mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/test_pins.py . $@

# The bank-mux scan patterns, as committed.
$(HANDOFF_DIR)/bigfork_ilf_scan_patterns/patterns.txt: $(wildcard tests/cases/scan_bankmux/*)
	@rm -rf $(HANDOFF_DIR)/bigfork_ilf_scan_patterns
	@mkdir -p $(HANDOFF_DIR)
	cp -r tests/cases/scan_bankmux $(HANDOFF_DIR)/bigfork_ilf_scan_patterns

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/bigfork_ilf,.v _ss.lib _ff.lib _shift_ss.lib _shift_ff.lib .gds _scan_chains.txt \
    _test_pins.txt _scan_patterns/patterns.txt)
handoff: $(HANDOFF_FILES)
	$(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --proven $(FLOW_DIR)/final.v
	@ls -l $(HANDOFF_DIR)

# The check must refuse views that miss a port: one pin goes from a copy of the abstract.
handoff-refuses: $(HANDOFF_FILES)
	rm -rf $(HANDOFF_DIR)_cut; mkdir -p $(HANDOFF_DIR)_cut
	ln -s $(abspath $(HANDOFF_FILES)) $(HANDOFF_DIR)_cut/
	$(PYTHON) -c "import re,sys; t=open(sys.argv[1]).read(); open(sys.argv[2],'w').write(re.sub(r'  PIN fsw_valid\n.*?  END fsw_valid\n', '', t, flags=re.S))" \
	    $(HANDOFF_DIR)/bigfork_ilf.lef $(HANDOFF_DIR)_cut/bigfork_ilf.lef
	! $(PYTHON) scripts/check_handoff.py $(HANDOFF_DIR)_cut --proven $(FLOW_DIR)/final.v > $(HANDOFF_DIR)_cut/check.txt
	grep '^FAIL lef/ports .*fsw_valid' $(HANDOFF_DIR)_cut/check.txt

# CHECKS
# Insertion, skew and slew of the tree at SS, slew at TT too, and the clock gates with their stand-ins.
# CLOCK_DB picks another database, and the limits may be set lower to see the check fail.
CLOCK_DB ?= $(FLOW_DIR)/final.odb
clock-check: $(CLOCK_DB)
	CLOCK_DB=$(CLOCK_DB) $(PNR_RUN) -log $(LOGS)/clock_check.log scripts/clock_check.tcl > /dev/null; \
	    status=$$?; cat $(FLOW_DIR)/reports/clock_check.txt; exit $$status

# The check must fail once the skew limit lies below the measured skew, and once the limit on the
# gates' output slew lies below what the gates give.
clock-check-refuses: $(CLOCK_DB)
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_SKEW_PS=5 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL .*skew' $(FLOW_DIR)/reports/clock_check_refuses.txt
	! env CLOCK_DB=$(CLOCK_DB) CLOCK_GATE_SLEW_PS=10 CLOCK_REPORT=$(FLOW_DIR)/reports/clock_check_refuses_gates.txt \
	    $(PNR_RUN) -log $(LOGS)/clock_check_refuses_gates.log scripts/clock_check.tcl > /dev/null
	grep '^FAIL .*gate slew' $(FLOW_DIR)/reports/clock_check_refuses_gates.txt

check-vt: $(FLOW_DIR)/final.v
	$(PYTHON) scripts/check_vt.py $<

ALL_TARGETS += route handoff check-vt
