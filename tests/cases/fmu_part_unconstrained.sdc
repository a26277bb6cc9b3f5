# Partition constraints with an output left open

source constraints/fmu_part.sdc

# Drop the budget of one drop counter bit
unset_output_delay -clock core_clk [get_ports {drop_count[0]}]
