export DESIGN_NAME = attnbwd
export DESIGN_NICKNAME = attnbwd
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)

# SOURCES
export SYNTH_HDL_FRONTEND = slang
# Unpacked arrays are registers, not memories: Yosys packed the words of inferred memories
# such as the D unit's product registers two to a row (product_a[1][0..17] holding two
# products), so that the netlist's register names no longer named the RTL's, and the
# sign-off's register comparison partnered registers wrongly (run top-10). None of them
# is a memory in the design; the SRAMs are macros.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export VERILOG_FILES ?= $(PROJECT_ROOT)/rtl/attnbwd_pkg.sv \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/arith/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/sram/*.sv)) \
                        $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/attnbwd_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# MACROS
# The tile and the SRAMs are black boxes taken from their Liberty views. The tile's RTL is
# left out: as a black box from RTL it would keep its parameters, which the netlist
# readers of the later stages refuse.
SRAM_MACROS = fakeram7_256x256 fakeram_256x128 fakeram7_64x256
TILE_LIB_SLOW ?= $(PROJECT_ROOT)/build/tile/attnbwd_tile_slow.lib
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib) $(TILE_LIB_SLOW)

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = RVT LVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

