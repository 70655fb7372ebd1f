RSI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = rsi_bank
export DESIGN_NICKNAME = rsi_bank

# design
export VERILOG_FILES = $(RSI_ROOT)/rtl/rsi_pkg.sv $(filter-out %/rsi_pkg.sv,$(sort $(wildcard $(RSI_ROOT)/rtl/*.sv)))
export SDC_FILE = $(RSI_ROOT)/flow/sdc/rsi_bank_func.sdc
export SYNTH_HDL_FRONTEND = slang

# libraries
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# synthesis
# The empty adder map lets abc build the adders and comparators for delay, and
# -noabc keeps the generic mapping out of the way of the final abc pass.
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
