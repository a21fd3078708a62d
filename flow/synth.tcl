# Synthesis of the chip with its pads, hierarchy kept
yosys -import
source flow/settings.tcl
set out $build/synth
file mkdir $out

# kit cells and macros as black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

read_slang {*}$::env(RTL_FILES) --top $design --keep-hierarchy
hierarchy -check -top $design

# assertions are for simulation only
chformal -remove

# Kogge-Stone carry lookahead for adders and comparators, Booth for multipliers:
# the default ripple carry put the sorter's 13-bit offset compares 50 gates deep.
synth -top $design -booth -extra-map +/choices/kogge-stone.v -run :check

# flops named after their registers (stage1_q_reg and so on)
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# flops
set cell_lib [lindex $slow_libs 0]
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# ABC maps for delay with area recovery (map -B 0.9), which closes timing on
# this kit better than the stock speed script.
setundef -zero
abc -liberty $cell_lib {*}$dont_use_args -D $::env(CLOCK_PERIOD_PS) \
    -script "+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

tee -o $out/check.rpt check
tee -o $out/stat.rpt stat -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/$design.v
