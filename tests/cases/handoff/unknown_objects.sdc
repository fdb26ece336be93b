# Constraints on objects that bp_partition does not have
set_false_path -to [get_ports drain_ready]
set_multicycle_path 2 -setup -from [get_pins u_drain_unit/credit_count_reg/CLK]
