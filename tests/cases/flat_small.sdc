# Small design constraints

create_clock -name core_clk -period 2.0 [get_ports core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_input_delay 0.2 -clock core_clk [get_ports din]
set_output_delay 0.2 -clock core_clk [get_ports dout]
