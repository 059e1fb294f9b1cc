# METAL-ONLY ECO
# Routes the nets that an edit touched and leaves every other net's wiring as the base has it. The
# edit stage leaves 1_edit.odb, 1_edit.def and touched_nets.txt in ECO_DIR.
ECO_BASE ?= build/flow
ECO_DIR ?= build/eco1/flow
ECO_THREADS ?= 4
ECO_LAYERS ?= M2-M7
ECO_STAMPS := $(ECO_DIR)/stamps
ECO_LOGS := $(ECO_DIR)/logs
TECH_LEF := $(firstword $(FLOW_LEFS))

define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@{ echo '$(3)'; sha256sum $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

ECO_SESSION = /usr/bin/time -f "$(1) %e s" -o $(ECO_LOGS)/$(1).time env FLOW_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) \
    ECO_LAYERS=$(ECO_LAYERS) $(LAYPNR) -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(ECO_LOGS)/$(1).log \
    flow/$(1).tcl > /dev/null
ECO_SCRIPT = /usr/bin/time -f "$(1) %e s" -o $(ECO_LOGS)/$(1).time $(PYTHON) scripts/$(1).py

.PHONY: eco-hold eco-route eco-splice eco-finish eco-gds eco-check eco-check-refuses eco-toy eco-route-all

# HELD DEF
$(eval $(call eco_stamp,eco_hold,scripts/eco_hold.py scripts/eco_def.py $(ECO_DIR)/1_edit.def $(ECO_DIR)/touched_nets.txt,$(TECH_LEF)))
$(ECO_DIR)/2_held.def: $(ECO_STAMPS)/eco_hold.sha
	$(call ECO_SCRIPT,eco_hold) $(ECO_DIR)/1_edit.def $(ECO_DIR)/touched_nets.txt $@ --lef $(TECH_LEF) > $(ECO_LOGS)/eco_hold.log
eco-hold: $(ECO_DIR)/2_held.def

# ROUTE OF THE TOUCHED NETS
# The session fails on a route with violations left, so that nothing is spliced from it.
$(eval $(call eco_stamp,eco_route,flow/eco_route.tcl flow/eco_shapes.tcl tools/eco.mk $(ECO_DIR)/2_held.def,$(ECO_LAYERS)))
$(ECO_DIR)/3_route.def: $(ECO_STAMPS)/eco_route.sha
	$(call ECO_SESSION,eco_route)
	@cat $(ECO_DIR)/reports/eco_route/violations.txt
	grep -q '^router violations 0$$' $(ECO_DIR)/reports/eco_route/violations.txt
	grep -q '^wiring faults 0$$' $(ECO_DIR)/reports/eco_route/violations.txt
eco-route: $(ECO_DIR)/3_route.def

# SPLICE
$(eval $(call eco_stamp,eco_splice,scripts/eco_splice.py scripts/eco_def.py $(ECO_DIR)/1_edit.def $(ECO_DIR)/3_route.def $(ECO_DIR)/touched_nets.txt))
$(ECO_DIR)/4_spliced.def $(ECO_DIR)/4_routed_nets.def &: $(ECO_STAMPS)/eco_splice.sha
	$(call ECO_SCRIPT,eco_splice) $(ECO_DIR)/1_edit.def $(ECO_DIR)/3_route.def $(ECO_DIR)/touched_nets.txt \
	    $(ECO_DIR)/4_spliced.def --nets $(ECO_DIR)/4_routed_nets.def --lef $(FLOW_LEFS) > $(ECO_LOGS)/eco_splice.log
eco-splice: $(ECO_DIR)/4_spliced.def

# FINAL DATABASE AND PARASITICS
# The edited database takes the new wiring, and its DEF must then equal the spliced one byte for byte.
$(eval $(call eco_stamp,eco_finish,flow/eco_finish.tcl flow/eco_shapes.tcl flow/mode_timing.tcl tools/eco.mk \
    constraints/flow.sdc $(MODES:%=constraints/%.sdc) $(ECO_DIR)/1_edit.odb $(ECO_DIR)/4_routed_nets.def,$(FLOW_FAST_LIBS)))
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef &: $(ECO_STAMPS)/eco_finish.sha $(ECO_DIR)/4_spliced.def
	$(call ECO_SESSION,eco_finish)
	cmp $(ECO_DIR)/final.def $(ECO_DIR)/4_spliced.def
eco-finish: $(ECO_DIR)/final.odb

# GDS
$(eval $(call eco_stamp,eco_gds,flow/gds_merge.py $(ECO_DIR)/final.def,$(FLOW_GDS) $(FLOW_LAYERS)))
$(ECO_DIR)/final.gds: $(ECO_STAMPS)/eco_gds.sha
	/usr/bin/time -f "eco_gds %e s" -o $(ECO_LOGS)/eco_gds.time $(call GDS_RUN,$(ECO_DIR)/final.def,$@) > $(ECO_LOGS)/eco_gds.log 2>&1
eco-gds: $(ECO_DIR)/final.gds

# CHECK AGAINST THE BASE
ECO_CHECK = $(PYTHON) scripts/eco_check.py $(ECO_BASE)/final.def $(1) $(ECO_DIR)/touched_nets.txt \
    --held-shapes $(ECO_DIR)/reports/eco_route/held_shapes.txt --final-shapes $(ECO_DIR)/reports/eco_finish/final_shapes.txt
eco-check: $(ECO_DIR)/final.def
	@$(call ECO_CHECK,$<) > $(ECO_DIR)/reports/eco_check.txt; status=$$?; cat $(ECO_DIR)/reports/eco_check.txt; exit $$status

# The check must refuse a final DEF in which one untouched net has a wire moved by one grid step and
# one cell has moved by a site.
eco-check-refuses: $(ECO_DIR)/final.def
	mkdir -p $(ECO_DIR)/refused
	$(PYTHON) -c "import re, sys; text = open(sys.argv[1]).read(); \
	    text = re.sub(r'(\n    - side_valid \( PIN side_valid \)[^\n]*\n      \+ ROUTED M3 \( )45 ', r'\g<1>81 ', text, count=1); \
	    text = re.sub(r'(\n    - u_side[.]armed\S* \S+ \+ \S+ \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1); \
	    open(sys.argv[2], 'w').write(text)" $< $(ECO_DIR)/refused/final.def
	! $(call ECO_CHECK,$(ECO_DIR)/refused/final.def) > $(ECO_DIR)/refused/check.txt
	rm $(ECO_DIR)/refused/final.def
	grep '^FAIL nets/outside_touched 1: side_valid$$' $(ECO_DIR)/refused/check.txt
	grep '^FAIL components/moved or resized 1: u_side[.]armed' $(ECO_DIR)/refused/check.txt

eco-route-all: eco-gds eco-check

# TOY EDIT
# Twelve loads near the u_side cells move to nearby nets of the base, whose final database must be
# in ECO_BASE. This is a test of the stages above, not a change to the design.
# The base is read as it lies, never rebuilt from here.
eco-toy: scripts/eco_toy_edit.tcl
	test -f $(ECO_BASE)/final.odb
	@mkdir -p $(ECO_DIR) $(ECO_LOGS)
	/usr/bin/time -f "eco_toy_edit %e s" -o $(ECO_LOGS)/eco_toy_edit.time env ECO_BASE=$(ECO_BASE) ECO_DIR=$(ECO_DIR) \
	    $(LAYPNR) -threads $(ECO_THREADS) -no_init -no_splash -exit -log $(ECO_LOGS)/eco_toy_edit.log \
	    scripts/eco_toy_edit.tcl > /dev/null
	@grep '^toy edit' $(ECO_LOGS)/eco_toy_edit.log
