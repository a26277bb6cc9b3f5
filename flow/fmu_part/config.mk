# Sort partition synthesis

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME = fmu_part
export DESIGN_NICKNAME = fmu_part
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(ROOT)/rtl/fmu_pkg.sv \
  $(sort $(wildcard $(ROOT)/rtl/fmu_part*.sv)) \
  $(ROOT)/rtl/fmu_sram_2p.sv \
  $(ROOT)/rtl/fmu_mbist_collar.sv \
  $(ROOT)/rtl/fmu_clock_gate.sv \
  $(ROOT)/rtl/fmu_reset_sync.sv \
  $(ROOT)/rtl/fmu_sync.sv
export SDC_FILE = $(ROOT)/constraints/fmu_part.sdc

# Run tables
export ADDITIONAL_LEFS = $(SRAM_KIT)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_LIBS = $(SRAM_KIT)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Map at the slow corner
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Keep module names for placement and reports
export SYNTH_HIERARCHICAL = 1

# Map for delay
# The stock ABC script maps this kit's logic slowly, and the area script is
# the one that maps for delay. The SDC computes its period, which the
# platform's pattern cannot read, so it is given here.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Routing layers
# Partition signals stay on Metal2 to Metal5. TopMetal1 carries its grid.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
