# Synthesis to sg13g2 cells

yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set period_ps $::env(PERIOD_PS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
file mkdir $out_dir

# Keep ABC away from clock gates, delay cells and the double-drive reset flop.
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  lappend dont_use -dont_use $cell
}

# read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib $cell_lib
foreach macro $::env(MACROS) {
  read_liberty -overwrite -setattr liberty_cell -lib $sram_dir/lib/${macro}_slow_1p08V_125C.lib
}

# read the design
read_slang -D SYNTHESIS --ignore-assertions --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# elaborate and flatten
synth -flatten -top $top -run :fine
synth -top $top -run fine:check -noabc
opt_clean -purge

# name every register after its own bit
splitnets
yosys rename -wire t:*DFF*

# map registers and logic
dfflibmap -liberty $cell_lib {*}$dont_use
opt
setundef -zero
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
abc -script [file dirname [info script]]/abc.script -liberty $cell_lib {*}$dont_use \
  -constr $constraints -D $period_ps

# tie constants and buffer feedthroughs
splitnets
opt_clean -purge
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# check and report
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat -liberty $cell_lib

write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
