FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
PYTHON ?= python3

export DESIGN_NAME = gab
export DESIGN_NICKNAME = gab
export PLATFORM = asap7

# design sources
TAGS ?= 128
DESIGN_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export VERILOG_TOP_PARAMS = TAGS $(TAGS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# macros
MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
# state machines keep their encoding, because Yosys would recode the store buffer's stage_kind and
# the response stage's stage_source to one-hot, and with no reset on either the recoded registers
# cannot be paired with the RTL's when the netlist is compared with the RTL
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export SKIP_REPORT_METRICS = 1
