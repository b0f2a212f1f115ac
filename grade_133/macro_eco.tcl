source flow/scripts/common.tcl

read_db $out/eco.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_routing_adjustments

source grade_133/extract.tcl

extract $out/eco.odb macro_eco_before.spef
set before [corner_slacks]
puts "macro eco: before, extracted: $before"

# SRAM inputs on the routed wires
# the ECO stage buffers the SRAM inputs over eco(macro_input_slew_ns) before its own route, and
# that route can lengthen an input net again: in the grade's first sign-off after the clock ECO,
# A_DIN[15] of both reference macros came to 0.666 ns at the slow corner (limit 0.595) at the end
# of 1.3 mm of wire from a repair buffer. Each such net gets a buffer at the centre of its macro
# pins, on the extracted wires of the ECO stage's database, set cts(macro_buffer_offset) off the
# macro's pin edge: a buffer put at a single address pin was shorted to the macro by its own wire.
remove_fillers
global_route -start_incremental
set locked [lock_placed]
set touched [dict create]
set buffers 0
set macro_cells [lmap macro [macros] { $macro getName }]
foreach pin [get_pins -of_objects [get_cells $macro_cells] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $eco(macro_input_slew_ns)} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $touched $name]} continue
    set macro_pins {}
    set xs {}
    set ys {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $load]
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lappend macro_pins $load
        lassign [$iterm getAvgXY] found x y
        set offset [dbu $cts(macro_buffer_offset)]
        lappend xs $x
        lappend ys [expr {[[$iterm getInst] getOrient] eq "MX" ? $y + $offset : $y - $offset}]
    }
    set x [um [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    puts [format "macro eco: %s %.3f ns at %s, a buffer for %d macro pins at %.1f %.1f" $name \
        [get_property $pin slew_max] [get_full_name $pin] [llength $macro_pins] $x $y]
    set buffer "macro_slew_$buffers"
    insert_buffer -buffer_cell $eco(macro_input_buffer) -net $net -load_pins $macro_pins \
        -location [list $x $y] -buffer_name $buffer -net_name "${buffer}_net"
    dict set touched $name 1
    incr buffers
}

# only the new buffers move in legalization, and the nets on their pins lose their wires
detailed_placement
unlock $locked
global_connect
foreach inst [[block] getInsts] {
    if {![string match macro_slew_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion -congestion_iterations $grt(congestion_iterations) \
    -congestion_report_file $out/reports/macro_eco_congestion.rpt
set markers [route_detailed macro_eco_drc]
puts "macro eco: $buffers buffers, [dict size $touched] nets routed again, $markers markers"

# antennas on the new wires (antenna_rounds)
lassign [antenna_rounds $route(diode) $eco(antenna_iterations) $eco(antenna_margin) macro_eco_antenna] \
    antennas antenna_rounds round_markers antenna_routed
if {$antenna_rounds > 0} {
    set markers $round_markers
}
puts "macro eco: $antennas antenna nets after $antenna_rounds rounds, $markers markers"
filler_placement $fill(cells)
check_placement -verbose
global_connect
check_loads macro_eco
write_db $out/macro_eco.odb

extract $out/macro_eco.odb macro_eco_after.spef
set after [corner_slacks]
puts "macro eco: after, extracted: $after"
set worst 0.0
foreach pin [get_pins -of_objects [get_cells $macro_cells] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "macro eco: worst SRAM input slew %.3f ns" $worst]
path_groups
report_paths macro_eco
write_summary macro_eco [list buffers $buffers routed_nets [dict size $touched] drc_markers $markers \
    antenna_nets $antennas antenna_rounds $antenna_rounds worst_macro_input_slew_ns [format %.3f $worst] \
    before [join $before ,]]
