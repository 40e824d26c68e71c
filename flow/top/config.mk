export PLATFORM = asap7
export DESIGN_NAME = aeq_top
export DESIGN_NICKNAME = aeq_top

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RTL_PACKAGE := $(PROJECT_ROOT)/rtl/aeq_pkg.sv
RTL_SOURCES := $(sort $(shell find $(PROJECT_ROOT)/rtl -name '*.sv' -not -path '$(PROJECT_ROOT)/rtl/models/*'))
export VERILOG_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/aeq_top_func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
# The lane is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES = aeq_lane
SRAM_NAMES = fakeram_256x128 fakeram7_64x256 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
# The top's own script maps the divided-clock arithmetic for area and the rest as set above.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/top/synth.tcl
