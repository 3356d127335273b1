PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow

export DESIGN_NAME = guttera_mrg
export DESIGN_NICKNAME = guttera_mrg
export PLATFORM = asap7

# SOURCES
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/mrg_pkg.sv $(filter-out %/mrg_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
# LVT comes first, so flops and clock buffers are LVT. The slow corner maps the logic. The make command line keeps
# SLVT out of synthesis.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# SRAMS
# The Liberty copies carry no internal power, since the specified macro power is given to sign-off separately.
SRAMS = fakeregfile_64x64 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The stock adder map and ABC's own pass give slower logic at this clock than ABC mapping alone.
$(if $(CORE_PERIOD_PS),,$(error CORE_PERIOD_PS is not set))
export ABC_CLOCK_PERIOD_IN_PS = $(CORE_PERIOD_PS)
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
