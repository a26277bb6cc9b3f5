# Port budgets that the layout cannot meet

# Leave the partition 0.583 ns of the drop-count path
dict set groups ring budget 7.5

# Name a port that the partition does not have
dict set groups spare [dict create budget 4.583 inputs {spare_in} outputs {}]
