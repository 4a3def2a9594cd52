# Spine for the macro pin proof

yosys -import

# read the kit cell and macro models, then the spine with the partition as a black box
# and without any assertion of its own, which could otherwise narrow the proof
read_verilog -formal -sv clock_gates.v macros.sv
read_slang --top tdu --blackboxed-module tdu_rx --ignore-assertions {*}$::env(FORMAL_FILES)
read_verilog -formal -sv macro_pins_top.sv
hierarchy -check -top macro_pins_top
yosys proc

# drive the partitions' outputs freely at every step
cutpoint -blackbox
