source flow/scripts/common.tcl
source flow/scripts/macro_diodes.tcl

read_db $out/eco.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_dont_use [get_lib_cells $eco(dont_use)]
set_max_transition $place(max_slew_ns) [current_design]
set_routing_adjustments

source flow/scripts/extract.tcl

proc cell_prints {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc net_prints {} {
    set nets [dict create]
    foreach net [[block] getNets] {
        if {[signal_net $net]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return $nets
}

# repair on the routed wires of the ECO stage
# the ECO stage repairs on its extraction and the global route's estimate, and then moves and
# legalizes its new cells and routes them. In the release run's build of c4ed719 that left a
# repair buffer (sg13g2_buf_1) driving 1 mm of wire into the camera strip on the core reset's
# tree, 1.92 ns of slew and -0.600 ns of setup at a recovery check, none of which the stage saw.
# A round repairs slew, capacitance, setup and hold once more on the extracted wires, with every
# cell locked in place, and routes again only the nets that it touched. Its hold margin is
# eco(repair_hold_margin_ns), since the ECO stage's margin is already spent on hold that sign-off
# passes.
proc repair_round {round} {
    global eco place cts grt route fill out

    set cells_before [cell_prints]
    set nets_before [net_prints]
    set locked [lock_placed]
    detailed_placement

    # SRAM inputs on the routed wires
    # the ECO stage buffers the SRAM inputs over eco(macro_input_slew_ns) before its own route,
    # and that route can lengthen an input net again: in the grade's first sign-off after the
    # clock ECO, A_DIN[15] of both reference macros came to 0.666 ns at the slow corner (limit
    # 0.595) at the end of 1.3 mm of wire from a repair buffer. Each such net gets a buffer at the
    # centre of its macro pins, set cts(macro_buffer_offset) off the macro's pin edge: a buffer put
    # at a single address pin was shorted to the macro by its own wire.
    set buffers 0
    set macro_cells [lmap macro [macros] { $macro getName }]
    set buffered [dict create]
    foreach pin [get_pins -of_objects [get_cells $macro_cells] -filter "direction == input"] {
        if {[get_property $pin is_clock] || [get_property $pin slew_max] <= $eco(macro_input_slew_ns)} continue
        set net [get_nets -of_objects $pin]
        set name [get_full_name $net]
        if {[dict exists $buffered $name]} continue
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
        puts [format "repair eco: %s %.3f ns at %s, a buffer for %d macro pins at %.1f %.1f" $name \
            [get_property $pin slew_max] [get_full_name $pin] [llength $macro_pins] $x $y]
        set buffer "macro_slew_${round}_$buffers"
        insert_buffer -buffer_cell $eco(macro_input_buffer) -net $net -load_pins $macro_pins \
            -location [list $x $y] -buffer_name $buffer -net_name "${buffer}_net"
        dict set buffered $name 1
        incr buffers
    }
    repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
    repair_timing -setup -setup_margin $eco(setup_margin_ns) -max_passes $eco(repair_passes) -skip_buffer_removal
    repair_timing -hold -hold_margin $eco(repair_hold_margin_ns) -max_buffer_percent $eco(max_buffer_pct)
    unlock $locked
    set repaired [corner_slacks]
    puts "repair eco: round $round, after the repair, extracted and estimated: $repaired"

    # a diode beside each SRAM pin whose net the round changed (macro_diodes.tcl)
    set macro_diodes [llength [macro_diodes repair_eco_$round]]

    # only new and resized cells move in legalization, and a net loses its wire where a pin
    # joined or left it or a cell on it changed
    set changed 0
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            incr changed
        }
    }
    detailed_placement
    unlock $locked
    global_connect
    set touched [dict create]
    foreach net [[block] getNets] {
        if {![signal_net $net]} continue
        set name [$net getName]
        if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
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
        -congestion_report_file $out/reports/repair_eco_congestion_$round.rpt
    set markers [route_detailed repair_eco_drc_$round]
    puts "repair eco: round $round, $buffers buffers at SRAM inputs, $changed new or resized cells, [dict size $touched] nets routed again, $markers markers"

    # antennas on the new wires (antenna_rounds)
    lassign [antenna_rounds $route(diode) $eco(antenna_iterations) $eco(antenna_margin) repair_eco_antenna_$round] \
        antennas antenna_rounds round_markers antenna_routed
    if {$antenna_rounds > 0} {
        set markers $round_markers
    }
    puts "repair eco: round $round, $antennas antenna nets after $antenna_rounds rounds, $markers markers"
    filler_placement $fill(cells)
    return [list macro_buffers $buffers macro_diodes $macro_diodes changed_cells $changed routed_nets [dict size $touched] drc_markers $markers \
        antenna_nets $antennas antenna_rounds $antenna_rounds repaired [join $repaired ,]]
}

# capacitance limits missed on the extracted wires. The slew count is left out, since it is held
# to place(max_slew_ns), well inside the kit's own limit that sign-off reads (2.5 ns). In a trial
# on the grade's working build four slew misses between the two drew a third round that mended
# none of them. The fanout count takes a diode for a load, which sign-off does not.
proc capacitance_misses {} {
    return [sta::max_capacitance_violation_count]
}

remove_fillers
global_route -start_incremental

# the estimate under the extraction is the placement's, since the antenna rounds' diodes joined
# nets after their guides were made, and an estimate from the global route then stops on the
# first such net (RSZ-0074, route to 3 pins, expected 4)
estimate_parasitics -placement
extract $out/eco.odb repair_eco_before.spef
set before [corner_slacks]
set misses [capacitance_misses]
puts "repair eco: before, extracted: $before, $misses capacitance misses"
set round 1
set summary [repair_round $round]
check_placement -verbose
global_connect
check_loads repair_eco
write_db $out/repair_eco.odb
extract $out/repair_eco.odb repair_eco_after.spef
set misses [capacitance_misses]
puts "repair eco: round $round, extracted: [corner_slacks], $misses capacitance misses"

# further rounds
# a net that a round changed is timed on its placement estimate until it is routed, and the
# routed wire can come out longer: in the grade's working build of release 2.1 a macro input
# buffer put on reference_write_data[59] left its register driving 0.345 pF at the slow corner
# (limit 0.30 pF), seen only on the extracted wires. While capacitance misses remain on the
# extraction, another round runs on it, up to eco(repair_rounds) in all.
while {$misses > 0 && $round < $eco(repair_rounds)} {
    incr round
    remove_fillers
    global_route -start_incremental
    estimate_parasitics -placement
    read_extraction $out/repair_eco_after.spef
    set summary [repair_round $round]
    check_placement -verbose
    global_connect
    check_loads repair_eco
    write_db $out/repair_eco.odb
    extract $out/repair_eco.odb repair_eco_after.spef
    set misses [capacitance_misses]
    puts "repair eco: round $round, extracted: [corner_slacks], $misses capacitance misses"
}

check_macro_diodes repair_eco
set after [corner_slacks]
puts "repair eco: after $round rounds, extracted: $after, $misses capacitance misses"
set worst 0.0
foreach pin [get_pins -of_objects [get_cells [lmap macro [macros] { $macro getName }]] -filter "direction == input"] {
    if {[get_property $pin is_clock]} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
}
puts [format "repair eco: worst SRAM input slew %.3f ns" $worst]
path_groups
report_paths repair_eco
write_summary repair_eco [list rounds $round capacitance_misses $misses {*}$summary \
    worst_macro_input_slew_ns [format %.3f $worst] before [join $before ,]]
