# Clocks whose paths are all false

create_clock -name clk -period 6.451 [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# Every path that a clock launches is false, and no port has a delay, so no
# path is constrained
set_false_path -from [all_clocks]
