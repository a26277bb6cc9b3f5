# Partition power grid

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the rails and straps
# Straps stay on TopMetal1 and become the partition's supply pins, which the
# top joins from TopMetal2.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# Strap the tables
# The tables bring their supplies up on Metal4 columns, which the core grid
# does not reach. Metal5 straps cross them and climb to TopMetal1.
define_pdn_grid -name table_grid -macro -cells $table_master -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid table_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid table_grid -layers {Metal4 Metal5}
add_pdn_connect -grid table_grid -layers {Metal5 TopMetal1}

# Build the grid
pdngen
