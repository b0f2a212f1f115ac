source flow/config.tcl
source flow/scripts/design_files.tcl

set out $design(build)
set top $design(top)
file mkdir $out/reports

# libraries
yosys read_liberty -lib $kit(slow_lib)
foreach lib $kit(macro_slow_libs) {
    yosys read_liberty -lib $lib
}

# rtl
foreach file [design_files $design(json)] {
    yosys read_verilog -sv $file
}
yosys hierarchy -check -top $top
yosys proc

# registers marked keep in the RTL are copies that must survive, but opt_merge
# only honours keep on cells, so the attribute is moved onto their flip-flops.
yosys setattr -set keep 1 w:* a:keep %i %ci1 {t:$*dff*} %i
yosys design -save elaborated

# unit counts before flattening
yosys synth -top $top -run coarse:check
yosys dfflibmap -liberty $kit(slow_lib)
yosys abc -liberty $kit(slow_lib)
set liberties [concat -liberty $kit(slow_lib) {*}[lmap lib $kit(macro_slow_libs) { list -liberty $lib }]]
yosys tee -q -o $out/synth_stat.txt stat {*}$liberties

# flat synthesis
yosys design -load elaborated
yosys synth -top $top -flatten -run coarse:fine
yosys booth
yosys opt -fast -full
yosys memory_map
yosys opt -full
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -fast
yosys rename -wire -suffix _reg {t:$_*DFF*}

# fine clock gates
yosys clockgate -pos $kit(clock_gate) {*}[split $synth(clock_gate_pins) " "] \
    -tie_lo $synth(clock_gate_test_pin) -min_net_size $synth(clock_gate_min_flops)

# mapping
set dont_use [concat {*}[lmap cell $kit(dont_use) { list -dont_use $cell }]]
yosys dfflibmap -liberty $kit(slow_lib) {*}$dont_use
yosys opt
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $synth(abc_driver)"
puts $handle "set_load $synth(abc_load_ff)"
close $handle
yosys abc -liberty $kit(slow_lib) -constr $constraints -D $synth(clock_period_ps) \
    -script $synth(abc_script) {*}$dont_use
yosys opt_clean -purge

# clock gate test enables
set gates $out/clock_gates.txt
yosys select -write $gates t:$kit(clock_gate)
set handle [open $gates]
set gate_names [lmap line [split [string trim [read $handle]] "\n"] { lindex [split $line /] 1 }]
close $handle
yosys cd $top
foreach gate $gate_names {
    yosys connect -port $gate $synth(clock_gate_test_pin) $design(scan_enable)
}
yosys cd
puts "clock gates: [llength $gate_names], test enables on $design(scan_enable)"

# ties and buffers
yosys hilomap -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
yosys setundef -zero
yosys splitnets
yosys insbuf -buf {*}$kit(buffer)
yosys opt_clean -purge

# checks
yosys cd $top
foreach gate $gate_names {
    yosys connect -assert -port $gate $synth(clock_gate_test_pin) $design(scan_enable)
}
yosys cd
foreach cell $kit(dont_use) {
    yosys select -assert-none t:$cell
}
yosys check -assert

# reports
yosys tee -q -a $out/synth_stat.txt stat {*}$liberties
yosys write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
