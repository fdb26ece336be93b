# Units of the mutant proofs

create_clock -name clk -period 6.451 [get_ports clk]
