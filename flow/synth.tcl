# Synthesis: flat, ss-corner mapping, flop names kept
yosys -import

source flow/settings.tcl
set out $::env(FLOW_OUT)
set rtl $::env(FLOW_RTL)

read_liberty -lib $lib_slow
foreach master $sram_masters {
  read_liberty -lib $out/kit/$master.lib
}
read_slang --top $top {*}$rtl

hierarchy -check -top $top
# Booth multipliers and Kogge-Stone carry chains; the fine-grained ABC pass is left out, since it
# turns adders back into ripple chains.
synth -flatten -top $top -run :fine -noabc -booth -extra-map +/choices/kogge-stone.v
if {$synth_adder_map eq ""} {
  synth -top $top -run fine: -noabc -booth
} else {
  synth -top $top -run fine: -noabc -booth -extra-map $synth_adder_map
}
chformal -remove
opt -purge

# Flops take the name of the register they hold
splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach pattern [concat $dont_use $synth_dont_use] {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $lib_slow {*}$dont_use_args
opt

# ABC's own script at the slow corner. A delay-first script (map, buffer, upsize) gave twice the
# cells, mostly nand2 and inverters, so buffering and sizing are left to placement.
setundef -zero
if {$synth_abc_script eq ""} {
  abc -liberty $lib_slow {*}$dont_use_args -D $synth_period_ps
} else {
  abc -liberty $lib_slow {*}$dont_use_args -script $synth_abc_script
}

splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_cell HI -locell $tie_cell LO
insbuf -buf {*}$port_buffer

tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat -liberty $lib_slow
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
