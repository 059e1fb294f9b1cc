# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
OPENROAD := openroad
SIGNOFF := signoff
PYTHON := python3
THREADS := 8

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LEF_DIR := $(PLATFORM_DIR)/lef
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_128x64

export FLOW_DIR := build/flow
export FLOW_HOOKS := tools/pnr_hooks.tcl
export FLOW_PLATFORM := $(PLATFORM_DIR)
export FLOW_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(addprefix $(LEF_DIR)/,$(addsuffix .lef,$(MACROS)))
export FLOW_LIBS := $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
    $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz))) \
    $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))

# COMMANDS
# Synthesis is byte-identical at any thread count, and placement is pinned to the same count so that
# runs repeat.
SYNTH_RUN = $(GATESYN) tools/synth.tcl $(THREADS) $(FLOW_DIR)
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_init -no_splash -exit
IMAGE_RUN = env QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_init -no_splash -exit
EARLY_RUN = $(SIGNOFF) run signoff/bigfork_ilf.toml --early

TOOL_VERSIONS = $(GATESYN) --version; $(LAYPNR) -version; $(OPENROAD) -version; poppy --version; eqcheck --version
