# Equivalence of two partition netlists

yosys -import

# read both sides
read_json $::env(GOLD_NETLIST)
yosys rename tdu_rx gold
read_json $::env(GATE_NETLIST)
yosys rename tdu_rx gate

# match the registers and pins by name
equiv_make gold gate equiv
hierarchy -top equiv

# Prove all points together by induction of one step: with every flop matched, points that
# agree in one cycle agree in the next. equiv_simple is not run first, because the points it
# proves drop out of the induction's assumptions and leave the gated flops' own state free.
equiv_induct -seq 1
tee -o $::env(STATUS) equiv_status
equiv_status -assert
