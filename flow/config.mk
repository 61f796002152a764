# ORFS settings for jialing_hoc (synthesis only; the project's own stages follow)
export DESIGN_NAME = jialing_hoc
export DESIGN_NICKNAME = jialing_hoc
export PLATFORM = asap7

HOC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# sources from design.json
HOC_DESIGN_JSON := $(HOC_ROOT)/design.json
ifneq ($(wildcard $(HOC_DESIGN_JSON)),)
HOC_JSON_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(HOC_DESIGN_JSON)'))['files']))")
HOC_JSON_INC := $(shell python3 -c "import json; print(' '.join(json.load(open('$(HOC_DESIGN_JSON)')).get('inc') or []))")
export VERILOG_FILES ?= $(addprefix $(HOC_ROOT)/,$(HOC_JSON_FILES))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(HOC_ROOT)/,$(HOC_JSON_INC))
endif
export SDC_FILE = $(HOC_ROOT)/constraints/jialing_hoc_func.sdc

# The RTL imports its package in module headers, which Yosys's own reader does not parse. Slang
# names each module after its instance, and synth_names.tcl gives single ones their names back.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = $(HOC_ROOT)/flow/scripts/synth_names.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis at the slow corner, LVT first so that flops and clock buffers are LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 889

# The stock adder map (FAx1, HAxp5) and the synth command's own ABC pass give slow arithmetic at this
# clock, so we leave both out and let the flow's ABC run map the adders.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Hierarchy is kept down to the smallest module, so that register and module names (hoc_curve_file
# among them) survive into the netlist.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
