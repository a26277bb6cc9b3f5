# Kit views

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set table_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_kit/lib/${table_master}_slow_1p08V_125C.lib
