# fmu_top flow settings

FMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PART_VIEWS ?= $(FMU_ROOT)/build/fmu_top/views

# Design
export DESIGN_NAME = fmu_top
export DESIGN_NICKNAME = fmu_top
export PLATFORM = ihp-sg13g2
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(FMU_ROOT)/rtl/fmu_pkg.sv \
  $(filter-out %/fmu_pkg.sv %/fmu_part.sv $(FMU_ROOT)/rtl/fmu_part_%,$(sort $(wildcard $(FMU_ROOT)/rtl/*.sv))) \
  $(PART_VIEWS)/fmu_part_stub.v
export SDC_FILE ?= $(FMU_ROOT)/constraints/fmu_top.sdc

# Macros and the partition as black boxes, mapped at the slow corner
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(PART_VIEWS)/fmu_part.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PART_VIEWS)/fmu_part_slow.lib
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)

# Synthesis
# The area script is the one that maps for delay on this kit.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The outline was fixed at RTL freeze, in the specification's section on
# sizes and outline at RTL freeze: 3,927 x 2,434 um (1.61:1). Before it the
# floorplan derived a trial outline from the partition and the synthesized
# cells, which OUTLINE_FROZEN = 0 still gives.
export OUTLINE_FROZEN = 1
export DIE_AREA = 0 0 3927 2434
export CORE_MARGIN = 20
export PART_CHANNEL = 15
export MACRO_HALO = 10
export UTILIZATION_PLAN = 53
export NORTH_ROWS = 4
# Repair buffers took the first placed top to 1.34 times its synthesized area.
export PLACE_GROWTH = 1.34

# Layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Placement
export PLACE_DENSITY = 0.60
export SETUP_SLACK_LIMIT = -0.42
export TOP_CELL_ESTIMATE = 11500

# Clock tree
# Liberty's fanout limit of 8 binds the clock nets too. The trunk buffers
# stand at most CTS_TRUNK_STEP apart, and each branch buffer sits
# CTS_BRANCH_OFFSET below its partition's clock pin.
export CTS_TRUNK_BUFFER = sg13g2_buf_16
export CTS_TRUNK_STEP = 500
export CTS_BRANCH_OFFSET = 20
export CTS_FACE_REACH = 300
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_DELAY_BUFFER = sg13g2_buf_4
export CTS_DELAY_STEP = 0.1
export CTS_BALANCE_TOLERANCE = 0.04
export CTS_PIN_TOLERANCE = 0.01

# Copy the logic on detours of the paths within DETOUR_SLACK ns of the
# clock at placement, where it stands over DETOUR_REACH um from both ends
export DETOUR_SLACK = 0.3
export DETOUR_REACH = 800

# Repair after the tree
# Sign-off's extraction reads paths into the partitions up to 0.04 ns apart
# from the flow's, and two machines' layouts differed by 0.03 ns of hold,
# so hold repair keeps 0.09 ns.
export SETUP_MARGIN = 0.05
export HOLD_MARGIN = 0.09
