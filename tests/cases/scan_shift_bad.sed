# Damaged partition netlist for the scan shift test

# stop the clock of u_ring.in_valid
/ \\u_ring\.in_valid\$_DFF_PN0_ /,/;$/s/\.CLK([^)]*)/.CLK(1'b0)/

# cut the link into u_ring.in_data[18]
/ \\u_ring\.in_data\[18\]\$_DFF_PN0_ /,/;$/s/\.SCD([^)]*)/.SCD(1'b0)/

# hold the scan enable of corr_word[76] low
/ \\corr_word\[76\]\$_DFF_PN0_ /,/;$/s/\.SCE([^)]*)/.SCE(1'b0)/
