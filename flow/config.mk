# Helicon-GRF synthesis settings for ORFS

export DESIGN_NAME = helicon_grf
export PLATFORM    = asap7

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)
KIT_DIR      := $(FLOW_HOME)/platforms/asap7

# Sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE       = $(PROJECT_ROOT)/flow/constraints/func.sdc

# Macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram_256x128.lef \
                         $(KIT_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

# Corner and threshold flavours
export CORNER       = WC
export ASAP7_USE_VT ?= RVT LVT

# Synthesis
export SYNTH_HIERARCHICAL  = 0
export SYNTH_HDL_FRONTEND  = slang
export ADDER_MAP_FILE      =
export ABC_AREA           ?= 0
export SYNTH_ARGS         ?=
