# Damaged spares' top netlist for the scan shift test

# clock the spare spare_0_sdfrbpq_1, which then counts as a register on no chain
/ spare_0_sdfrbpq_1 /,/;$/s/\.CLK([^)]*)/.CLK(clk)/
