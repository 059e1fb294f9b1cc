EQCHECK := eqcheck
EQUIV_DIR := build/equiv
EQUIV_TOP := bigfork_ilf
EQUIV_BUDGET := 1800
EQUIV_STAGES = $(FLOW_DIR)/synth_stages

.PHONY: equiv-synth equiv-synth-refuses equiv-placed equiv-refuses equiv-final equiv-final-refuses

# NETLISTS FROM THE ROUTER
# They lie beside their databases, where make clean finds them. The scan shift bench reads one too.
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.odb tools/write_netlist.tcl
	@NETLIST_STAGE=$* NETLIST_FILE=$@ $(PNR_RUN) -log $(FLOW_DIR)/logs/$*_netlist.log tools/write_netlist.tcl > /dev/null

# REFERENCE AND JOB
# The RTL ties scan_out low while the netlists drive it from the chains, so the port is taken off both.
# scan_en is held at 0, which leaves the chains out of the functional logic. The stages of synthesis
# are hard-linked into the inputs folder, because eqcheck takes its inputs only from a folder below
# its own and never through a symbolic link.
define equiv_prepare
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@$(GATESYN) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(FLOW_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/$(1)/in/ref.findings -o $(EQUIV_DIR)/$(1)/in/ref.v $(RTL_FILES) \
	    > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; echo "$(2): FAIL (no reference)"; exit 1; }
	@$(PYTHON) tools/netlist_copy.py $(3) $(EQUIV_DIR)/$(1)/in/net.v --top $(EQUIV_TOP) --drop-port scan_out $(4)
	@if [ -d $(EQUIV_STAGES) ]; then cp -al $(EQUIV_STAGES) $(EQUIV_DIR)/$(1)/in/stages 2>/dev/null || \
	    cp -r $(EQUIV_STAGES) $(EQUIV_DIR)/$(1)/in/stages; fi
	@$(PYTHON) tools/equiv.py write $(EQUIV_DIR)/$(1) --top $(EQUIV_TOP) --lib $(FLOW_LIBS) --clock clk \
	    --constant scan_en=0 --threads $(THREADS) --budget $(EQUIV_BUDGET)
endef

# CHECKS
equiv-synth: $(FLOW_DIR)/synth.v
	$(call equiv_prepare,synth,$@,$<)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/synth --name $@ --eqcheck $(EQCHECK)

# The synthesized netlist with the gate that drives reg_ack changed, as for the placed one below.
equiv-synth-refuses: $(FLOW_DIR)/synth.v
	$(call equiv_prepare,synth_refuses,$@,$<,--change-driver reg_ack)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/synth_refuses --name $@ --eqcheck $(EQCHECK) --expect-difference

equiv-placed: $(FLOW_DIR)/5_scan_stitch.v
	$(call equiv_prepare,placed,$@,$<)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/placed --name $@ --eqcheck $(EQCHECK)

# The placed netlist with the gate that drives reg_ack given another function (an inverter turned
# into a buffer). This passes only when the check finds the difference (exit 1).
equiv-refuses: $(FLOW_DIR)/5_scan_stitch.v
	$(call equiv_prepare,refuses,$@,$<,--change-driver reg_ack)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/refuses --name $@ --eqcheck $(EQCHECK) --expect-difference

ALL_TARGETS += equiv-synth equiv-placed

# THE FINAL NETLIST
# The routed netlist after the ECO, as it is handed off: clock tree, gate copies, port buffers, repair
# and hold buffers included. With the clock gates copied by region, the search against the RTL finds
# no relation between the registers, so the proof goes in two steps: the placed netlist against the
# RTL (equiv-placed), then the final netlist against the placed one, register by register, with the
# gate copies allowed. test_mode is held at 0 in the second step too, since the copies of the BIST
# gate give test_mode a second reader. The refusal changes the gate that drives reg_ack in a copy.
define equiv_pair_prepare
	@rm -rf $(EQUIV_DIR)/$(1)
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	@$(PYTHON) tools/netlist_copy.py $(FLOW_DIR)/5_scan_stitch.v $(EQUIV_DIR)/$(1)/in/gold.v --top $(EQUIV_TOP) \
	    --drop-port scan_out
	@$(PYTHON) tools/netlist_copy.py $(2) $(EQUIV_DIR)/$(1)/in/net.v --top $(EQUIV_TOP) --drop-port scan_out $(3)
	@touch $(EQUIV_DIR)/$(1)/in/ref.v.boxes
	@$(PYTHON) tools/equiv.py write $(EQUIV_DIR)/$(1) --paired --top $(EQUIV_TOP) --lib $(FLOW_LIBS) --clock clk \
	    --constant scan_en=0 --constant test_mode=0 --threads $(THREADS) --budget $(EQUIV_BUDGET)
endef

equiv-final: $(FLOW_DIR)/final.v $(FLOW_DIR)/5_scan_stitch.v
	@$(MAKE) --no-print-directory equiv-placed
	$(call equiv_pair_prepare,final,$<)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/final --name $@ --eqcheck $(EQCHECK)

equiv-final-refuses: $(FLOW_DIR)/final.v $(FLOW_DIR)/5_scan_stitch.v
	$(call equiv_pair_prepare,final_refuses,$<,--change-driver reg_ack)
	@$(PYTHON) tools/equiv.py run $(EQUIV_DIR)/final_refuses --name $@ --eqcheck $(EQCHECK) --expect-difference \
	    --differs-at reg_ack

# THE ECO'S FINAL NETLIST
# The ECO's final netlist against the patched RTL's synthesized netlist. The two syntheses merged a
# few equal registers differently (six luma_slot bits that the base's synthesis joined), so registers
# are free and the netlists must agree after a few ticks. The search pairs registers by name, so the
# spare flops that the change uses are named in the copy as synthesis named the registers they
# implement. The refusal turns the NOR that adds ID bit 1 and PIC_CFG bit 1 to read bit 1 into a NAND.
ECO_EQUIV_DIR = $(ECO_BUILD)/equiv
define equiv_eco_prepare
	@rm -rf $(ECO_EQUIV_DIR)/$(1)
	@mkdir -p $(ECO_EQUIV_DIR)/$(1)/in
	@$(PYTHON) tools/netlist_copy.py $(ECO_BUILD)/synth/synth.v $(ECO_EQUIV_DIR)/$(1)/in/gold.v --top $(EQUIV_TOP) \
	    --drop-port scan_out
	@$(PYTHON) tools/netlist_copy.py $(ECO_DIR)/final.v $(ECO_EQUIV_DIR)/$(1)/in/net.v --top $(EQUIV_TOP) \
	    --drop-port scan_out --rename $(ECO_DIR)/registers.txt $(2)
	@touch $(ECO_EQUIV_DIR)/$(1)/in/ref.v.boxes
	@$(PYTHON) tools/equiv.py write $(ECO_EQUIV_DIR)/$(1) --settled --top $(EQUIV_TOP) --lib $(FLOW_LIBS) --clock clk \
	    --constant scan_en=0 --constant test_mode=0 --threads $(THREADS) --budget $(EQUIV_BUDGET)
endef

.PHONY: equiv-eco equiv-eco-refuses
equiv-eco: $(ECO_DIR)/final.v $(ECO_BUILD)/synth/synth.v
	$(call equiv_eco_prepare,final,)
	@$(PYTHON) tools/equiv.py run $(ECO_EQUIV_DIR)/final --name $@ --eqcheck $(EQCHECK)

equiv-eco-refuses: $(ECO_DIR)/final.v $(ECO_BUILD)/synth/synth.v
	$(call equiv_eco_prepare,refuses,--change-driver eco1_read1_added)
	@$(PYTHON) tools/equiv.py run $(ECO_EQUIV_DIR)/refuses --name $@ --eqcheck $(EQCHECK) --expect-difference
