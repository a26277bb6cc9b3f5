# Partition placement

set scripts [file dirname [info script]]
set build $::env(PART_BUILD)
source $scripts/kit.tcl
read_db $build/floorplan.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Bar the cells that the platform bars
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Read the constraints, keeping every warning
# A warning while the SDC is read means that some name in it matched
# nothing, which the checks below count as a failure.
set sdc_warnings {}
rename sta::sta_warn sta::sta_warn_plain
proc sta::sta_warn {id message} {
  lappend ::sdc_warnings "STA-$id $message"
  sta::sta_warn_plain $id $message
}
read_sdc $::env(PART_SDC)
rename sta::sta_warn {}
rename sta::sta_warn_plain sta::sta_warn

# Check the floorplan before placing
source $scripts/checks.tcl

source $scripts/global_place.tcl
source $scripts/repair.tcl
source $scripts/report.tcl

# Check the placed partition
source $scripts/checks.tcl

write_db $build/placed.odb
