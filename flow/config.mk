PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MACRO_DIR ?= $(PROJECT_DIR)/build/flow/macros
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export DESIGN_NAME = lavalier_hcl
export DESIGN_NICKNAME = lavalier_hcl
export PLATFORM = sky130hd

# sources
HCL_VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES = $(HCL_VERILOG_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/lavalier_hcl.sdc

# macros
# The Liberty copies lack the 0.04 ns pin slew limit (see the constraints).
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(SRAM_DIR)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export ADDITIONAL_LIBS = $(MACRO_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(MACRO_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# synthesis
# slang reads the concurrent assertions of the RTL and leaves them out.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export SYNTH_ARGS = -noabc
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/canonicalize.tcl

# ABC's speed script maps this RTL to 72,000 cells where its area script,
# which also maps for delay, gives 105,000, near the size limit of 108,000.
export ABC_AREA = 0

# Mapping is against the slow corner, with the logic budget of one core cycle:
# 12.0 ns less uncertainty, 5% derate, clock to output, scan mux, setup and
# about 1 ns of wire.
export ABC_CLOCK_PERIOD_IN_PS = 8500
