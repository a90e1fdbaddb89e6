export PLATFORM     = asap7
export DESIGN_NAME  = dbf

# The first Vt named gives the flops, ties and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# SYNTHESIS
PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export VERILOG_FILES = $(PROJECT_DIR)/rtl/dbf_pkg.sv \
  $(filter-out $(PROJECT_DIR)/rtl/dbf_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 833

# Every module is kept, the small wrappers too, so that cells carry their
# module's name into placement.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock full-adder map gives slow multipliers at this clock, and skipping
# the generic ABC pass of synth gave the faster netlist at 889 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# ROUTING
# Signals stay on M2 to M7; M8 and M9 carry the power grid only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
