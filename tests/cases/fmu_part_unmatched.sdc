# Partition constraints with a misspelt port

source constraints/fmu_part.sdc

# Name a port that the partition does not have
set_input_delay -clock core_clk -max 3.7 [get_ports in_datum*]
