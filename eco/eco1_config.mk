include $(dir $(DESIGN_CONFIG))../flow/config.mk

# The patched copy of the RTL, made by make eco1-src
ECO1_RTL := $(PROJECT_DIR)/build/dbf_eco1/src/rtl
export VERILOG_FILES = $(ECO1_RTL)/dbf_pkg.sv \
  $(filter-out $(ECO1_RTL)/dbf_pkg.sv,$(sort $(wildcard $(ECO1_RTL)/*.sv)))
