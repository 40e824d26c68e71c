export PLATFORM = asap7
export DESIGN_NAME = aeq_lane
export DESIGN_NICKNAME = aeq_lane

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
RTL_PACKAGE := $(PROJECT_ROOT)/rtl/aeq_pkg.sv
# The lane reads its own units, the ring and the common wrappers only.
RTL_SOURCES := $(sort $(wildcard $(foreach folder,lane ring common,$(PROJECT_ROOT)/rtl/$(folder)/*.sv)))
export VERILOG_FILES = $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(RTL_SOURCES))
export SDC_FILE = $(PROJECT_ROOT)/constraints/aeq_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SYNTHESIS
# Slow corner, no adder map and no generic ABC pass, so that the mapper sizes the multipliers for the 941 ps clock.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
