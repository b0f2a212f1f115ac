source flow/scripts/common.tcl

read_checkpoint pdn
read_constraints
set_wire_parasitics

# a tighter slew target than the Liberty's 2.5 ns makes repair buffer the long nets
# between the lanes and the score unit, which timing repair alone left at 1.9 ns.
set_max_transition $place(max_slew_ns) [current_design]
foreach cell $kit(dont_use) {
    set cells [get_lib_cells -quiet $cell]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
foreach {layer adjustment} $place(layer_adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $place(min_routing_layer)-$place(max_routing_layer)

# global placement
set options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend options -timing_driven
}
if {$place(routability_driven)} {
    lappend options -routability_driven
}
global_placement {*}$options

# scan chains
source flow/scripts/scan_stitch.tcl

# electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_tie_fanout -separation 2.0 [lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]
repair_tie_fanout -separation 2.0 [lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]

# timing repair
repair_timing -setup -repair_tns $place(repair_tns) -max_passes $place(repair_passes)

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing at the slow corner
estimate_parasitics -placement
group_path -name core -from [get_clocks clk] -to [get_clocks clk]
group_path -name ring -from [get_clocks ring_clk] -to [get_clocks ring_clk]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name sram_read -from [get_cells [lmap macro [macros] { $macro getName }]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/reports/place_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
lassign [cell_utilization] cell_area utilization

set summary [open $out/reports/place.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $summary "instances [llength [[block] getInsts]]"
close $summary
puts [exec cat $out/reports/place.txt]

write_db $out/place.odb
write_def $out/place.def

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/reports/place.png

source flow/scripts/congestion.tcl

if {[string length [string trim $unconstrained]]} {
    error "unconstrained endpoints:\n$unconstrained"
}
if {$wns < $place(wns_limit_ns)} {
    puts "warning: worst setup slack [format %.3f $wns] ns is below the placement target of $place(wns_limit_ns) ns"
}
