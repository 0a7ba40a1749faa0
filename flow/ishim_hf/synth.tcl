yosys -import
source flow/common/kit.tcl
source flow/ishim_hf/settings.tcl
set out build/$design
file mkdir $out/reports

# cells, macros and the partition as black boxes
read_liberty -lib -ignore_miss_func [cell_liberty slow]
foreach master [concat $sram_masters $partition_sram_masters] {
  read_liberty -lib [sram_liberty $master slow]
}
read_slang -f rtl/partition/files.f --top $partition -D SYNTHESIS
blackbox $partition
read_slang -f rtl/top/files.f --top $design -D SYNTHESIS
hierarchy -check -top $design

synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v

# cells
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [cell_liberty slow] {*}$dont_use_args
opt -purge

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $abc_driver"
puts $constraints "set_load [expr {$abc_load_ff / 1000.0}]"
close $constraints
abc -script flow/common/abc.script -liberty [cell_liberty slow] {*}$dont_use_args \
  -constr $out/abc.constr -D $abc_period_ps
opt_clean -purge

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$netlist_buffer

# Flops are named after the register bit that they drive, so that the netlist can be matched against the RTL.
yosys rename -wire -suffix _reg t:sg13g2_*df*

check -assert

# counts without the netlist buffers and ties
set stat_args [list -liberty [cell_liberty slow]]
foreach master $sram_masters {
  lappend stat_args -liberty [sram_liberty $master slow]
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args t:* t:sg13g2_buf_* %d t:sg13g2_tie* %d
tee -a $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
