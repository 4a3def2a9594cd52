# Partition netlist for the proof

yosys -import

set files $::env(RTL_FILES)
set out $::env(OUT)

# read the partition with the library cells as black boxes
read_slang -D SYNTHESIS --ignore-assertions --no-implicit-memories --top tdu_rx [file dirname [info script]]/stubs.sv {*}$files
hierarchy -check -top tdu_rx

# flatten, map the coefficient table to logic
yosys proc
flatten
memory
opt_clean

# turn async loads of constants into resets
opt_expr
opt_dff -nodffe -nosdff
opt_clean

# leave plain flops, with enables and sync resets as logic
dffunmap
opt_clean
stat
write_json $out
