source flow/scripts/common.tcl
source flow/scripts/macro_diodes.tcl

# Incremental ECO on the routed block: repair on extracted wires, legalize only what the repair
# changed, route again only the nets whose pins changed or moved, and keep every other wire,
# the clock nets' among them; the router edits a kept wire only where a new one meets it.
# Antenna repair with diodes follows on the routed wires. Record: runs/eco_incremental.rst.

read_db $out/clock_eco.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
if {[llength $eco(dont_use)]} {
    set_dont_use [get_lib_cells $eco(dont_use)]
}
set_max_transition $place(max_slew_ns) [current_design]
set_routing_adjustments

set eco_start [clock seconds]
proc minutes {} {
    return [format %.1f [expr {([clock seconds] - $::eco_start) / 60.0}]]
}

source flow/scripts/extract.tcl

# the cells' masters and places and the nets' connections, to find what the repair changed
proc snapshot {} {
    set cells [dict create]
    foreach inst [[block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [[block] getNets] {
        if {[signal_net $net]} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

# a wire's coordinates as encoded, to tell afterwards which wires the ECO left as they were
proc wire_prints {} {
    set prints [dict create]
    foreach net [[block] getNets] {
        if {![signal_net $net]} continue
        set wire [$net getWire]
        set data {}
        if {$wire ne "NULL"} {
            for {set i 0} {$i < [$wire length]} {incr i} {
                lappend data [$wire getData $i]
            }
        }
        dict set prints [$net getName] $data
    }
    return $prints
}

# a wire written again with every path of the given type, FIXED or ROUTED, and the same shapes.
# The router neither rips up nor rewrites a net whose wire is FIXED. Only the router's own
# encoding is taken (paths of two points, vias, patches); any other wire is left as it is.
proc set_wire_type {net type} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != 12} {
        switch $op {
            0 { lappend ops [list path [$decoder getLayer]] }
            4 { lappend ops [list point {*}[$decoder getPoint]] }
            5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
            6 { lappend ops [list via [$decoder getVia]] }
            7 { lappend ops [list techvia [$decoder getTechVia]] }
            8 {
                set at [$decoder getJunctionId]
                lappend ops [list rect {*}[lmap i {0 1 2 3} { $wire getData [expr {$at + $i}] }]]
            }
            default {
                $decoder -delete
                return 0
            }
        }
    }
    $decoder -delete
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach op $ops {
        switch [lindex $op 0] {
            path { $encoder newPath [lindex $op 1] $type }
            point { $encoder addPoint {*}[lrange $op 1 end] }
            via { $encoder addVia [lindex $op 1] }
            techvia { $encoder addTechVia [lindex $op 1] }
            rect { $encoder addRect {*}[lrange $op 1 end] }
        }
    }
    $encoder end
    $encoder -delete
    return 1
}

# every routed signal net's wire, or only the clock nets' with -clock
proc set_wire_types {type {which all}} {
    set count 0
    foreach net [[block] getNets] {
        if {![signal_net $net] || [$net getWire] eq "NULL"} continue
        if {$which eq "clock" && [$net getSigType] ne "CLOCK"} continue
        if {$which eq "signal" && [$net getSigType] eq "CLOCK"} continue
        incr count [set_wire_type $net $type]
    }
    return $count
}

# timing on the routed wires as the start database has them. The global route's estimate goes
# in first, so that a net the repair changes is estimated again from its incremental global
# route instead of no wire at all; the extraction then replaces it on every net.
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
extract $out/clock_eco.odb eco_before.spef
set before [corner_slacks]
puts "eco: before the change, extracted: $before"
lassign [snapshot] cells_before nets_before
set prints_before [wire_prints]

# every cell stays locked in place through the repair. One pass of the detailed placer moves
# nothing but sets the placer up: with the global route's estimate the repair legalizes each
# new buffer at once, and in a session without a placer pass that stops openroad with signal 8
# in dpl::Opendp::pointOffMacro. Hold repair then runs the placer over every cell that is not
# locked (336 cells moved at e341aef when they were not). Locked cells are still resized.
set locked [lock_placed]
detailed_placement

# slew and capacitance on signal nets, then setup and hold, all on the extracted wires. The
# clock nets keep their wires: repair_clock_nets, which measured no long clock wire at e341aef,
# finds two on the global route's estimate and would route them again. Setup repair removes
# no buffer: that joins two routed nets, and the incremental global route, loaded from the
# guides, stops on the join (GRT-0013, net not present in FastRouteCore structures).
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

# SRAM inputs
# repair reads the slew limit on the driver's side (1.2 ns here), while the macros' own limit
# of 0.595 ns holds at their pins: the write-data register of both reference macros reached
# 0.609 ns at A_DIN[60] in the sign-off of 1fc5776. A net whose slew at a macro input is over
# eco(macro_input_slew_ns) gets a buffer at the centre of its macro pins.
set macro_buffers 0
foreach pin [get_pins -of_objects [get_cells [lmap macro [macros] { $macro getName }]] -filter "direction == input"] {
    if {[get_property $pin slew_max] <= $eco(macro_input_slew_ns)} continue
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set macro_pins [lmap load $loads {
        expr {[[[[sta::sta_to_db_pin $load] getInst] getMaster] isBlock] ? $load : [continue]}
    }]
    if {![llength $macro_pins] || [get_property [lindex $macro_pins 0] is_clock]} continue
    set xs {}
    set ys {}
    foreach load $macro_pins {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set name "macro_input_$macro_buffers"
    insert_buffer -buffer_cell $eco(macro_input_buffer) -net $net -load_pins $macro_pins \
        -location [list [um [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}]] [um [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]] \
        -buffer_name $name -net_name "${name}_net"
    incr macro_buffers
}
puts "eco: $macro_buffers buffers at SRAM inputs"
repair_timing -setup -setup_margin $eco(setup_margin_ns) -max_passes $eco(repair_passes) -skip_buffer_removal
repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $eco(max_buffer_pct)
unlock $locked
set repaired [corner_slacks]
puts "eco: after the repair, extracted and estimated: $repaired"

set new_cells [lmap inst [[block] getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst} }]
puts "eco: repair buffers off the column: [off_column $new_cells 1] moves"

# a diode beside each SRAM pin whose net the repair changed, and beside each new load of an
# SRAM output (macro_diodes.tcl)
set macro_diodes [llength [macro_diodes eco]]

# only new and resized cells move in legalization
set changed {}
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } else {
        lappend changed $inst
    }
}
detailed_placement
unlock $locked
global_connect

# a net is touched where a pin joined or left it, or where a cell on it changed its master,
# place or orientation. Only these nets lose their wires; the incremental global route gives
# them new guides and drops the wires of any net it routes again on its own.
set touched [dict create]
foreach net [[block] getNets] {
    if {![signal_net $net]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set moved 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
    if {[dict exists $cells_before $name]} {
        incr moved
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[signal_net $net]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
tee -variable rerouted [list global_route -end_incremental -allow_congestion \
    -congestion_iterations $grt(congestion_iterations) -congestion_report_file $out/reports/eco_congestion.rpt]
set congested [regexp {GRT-0115} $rerouted]
set to_route [unrouted_nets]
set touched_clocks [llength [lmap name $to_route { expr {[[[block] findNet $name] getSigType] eq "CLOCK" ? $name : [continue]} }]]
puts "eco: [llength $changed] new or resized cells, $moved cells changed, [dict size $touched] nets touched,\
    [llength $to_route] nets to route, $touched_clocks of them clock nets ([minutes] min)"

# the wires the ECO keeps may be fixed for the router, once, before its first run: the router
# keeps the nets it has read for the whole session, so a wire set free later stays fixed
# for it. With eco(keep_wires) clock the clock nets' wires are fixed, with all every wire,
# with none no wire, and the router then edits a kept wire only where a new one meets it.
set frozen 0
if {$eco(keep_wires) ne "none"} {
    set frozen [set_wire_types FIXED $eco(keep_wires)]
}
puts "eco: $frozen wires fixed"
set markers [route_detailed eco_drc]
puts "eco: detailed route of the touched nets, $markers markers ([minutes] min)"

# antennas on the routed wires (antenna_rounds)
set antennas_routed [antenna_nets]
set diodes_before [master_count $route(diode)]
lassign [antenna_rounds $route(diode) $eco(antenna_iterations) $eco(antenna_margin) eco_antenna] \
    antennas antenna_rounds round_markers antenna_routed
if {$antenna_rounds > 0} {
    set markers $round_markers
    file copy -force $out/reports/eco_antenna_$antenna_rounds.rpt $out/reports/eco_drc.rpt
}
lappend to_route {*}$antenna_routed
set diodes [expr {[master_count $route(diode)] - $diodes_before}]
set_wire_types ROUTED

filler_placement $fill(cells)
check_placement -verbose
global_connect

# which wires the ECO left as they were, and whether a clock net's wire changed
set prints_after [wire_prints]
set changed_wires {}
dict for {name print} $prints_before {
    if {![dict exists $prints_after $name] || [dict get $prints_after $name] ne $print} {
        lappend changed_wires $name
    }
}
set clock_rewired [lmap name $changed_wires {
    set net [[block] findNet $name]
    expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $name : [continue]}
}]
set to_route [lsort -unique $to_route]
puts "eco: [llength $changed_wires] wires changed of [dict size $prints_before], [llength $to_route] nets routed anew;\
    clock nets with a changed wire: [llength $clock_rewired] $clock_rewired"
if {$markers > 0} {
    puts "eco: $markers router markers are left, see $out/reports/eco_drc.rpt"
}

# timing on the new wires, extracted from the database as written
check_loads eco
write_db $out/eco.odb
extract $out/eco.odb eco_after.spef
set after [corner_slacks]
puts "eco: after the change, extracted: $after"
path_groups
report_paths eco
write_summary eco [list changed_cells [llength $changed] moved_cells $moved touched_nets [dict size $touched] \
    routed_nets [llength $to_route] changed_wires [llength $changed_wires] \
    clock_nets_changed [llength $clock_rewired] fixed_wires $frozen congested_global_route $congested \
    drc_markers $markers antenna_nets_routed $antennas_routed antenna_nets $antennas diodes $diodes macro_diodes $macro_diodes \
    antenna_rounds $antenna_rounds minutes [minutes] before [join $before ,] repaired [join $repaired ,]]
