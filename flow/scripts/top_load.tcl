# Top session set-up

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# Take the plain settings from the flow configuration
set config [open $::env(TOP_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*([^$\\]*)$} $line -> name value]} {
    set ::env($name) [string trim $value]
  }
}
close $config

# Read the slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram_lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $::env(TOP_VIEWS)/fmu_part_slow.lib

# Open the previous stage
puts "top: reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $platform/setRC.tcl

# Read the constraints and stop on any name that matches nothing
set ::clock_tree_built 0
utl::teeStringBegin
read_sdc $::env(TOP_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $sdc_log]
if {$sdc_warnings > 0} {
  error "top: $sdc_warnings warnings while reading $::env(TOP_SDC)"
}
