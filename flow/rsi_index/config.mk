RSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rsi_index
export DESIGN_NICKNAME = rsi_index

# design
export VERILOG_FILES = $(RSI_ROOT)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(sort $(wildcard $(RSI_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RSI_ROOT)/flow/sdc/rsi_index_func.sdc
export SYNTH_HDL_FRONTEND = slang

# rsi_bank is hardened on its own, and the top reads it as a macro
export SYNTH_BLACKBOXES = rsi_bank
export SYNTH_CANONICALIZE_TCL = $(RSI_ROOT)/flow/rsi_index/canonicalize.tcl

# libraries
# The SRAM view is read only so that the bank's RTL elaborates around the black box.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# Every module is kept, so that the spine's cells keep their module names for
# placement by unit (intake west, result buffer east).
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
