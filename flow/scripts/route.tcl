source flow/scripts/common.tcl

read_db $out/grt.odb
set_routing_adjustments

# the router stalls at about a hundred markers after 15 rounds on this block, so it stops
# after route(end_iteration) rounds and leaves those to the ECO stage. Each run writes its
# markers and wire length; the last run's count.
set drc_file $out/reports/route_drc.rpt
proc route_block {} {
    global drc_file route wire_length
    file delete $drc_file
    tee -variable routed [list detailed_route -output_drc $drc_file -droute_end_iter $route(end_iteration) \
        -drc_report_iter_step 5 -verbose 1]
    regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $routed] end] \
        -> wire_length
    set markers 0
    if {[file exists $drc_file]} {
        set handle [open $drc_file]
        set markers [regexp -all {violation type} [read $handle]]
        close $handle
    }
    return $markers
}
set wire_length 0
set markers [route_block]

proc antenna_nets {} {
    tee -variable report {check_antennas}
    set violations 0
    regexp {Found (\d+) net violations} $report -> violations
    return $violations
}

proc diode_count {master} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}

# antennas on the detailed wires: the global route's repair sees only its own estimate of the
# wires, and at e341aef the detailed route left 80 nets over a ratio. A diode goes where a
# ratio comes within route(antenna_margin) percent of its limit, the nets it joins lose their
# wires to the incremental global route, and the router lays them again, the others' wires kept.
# The repair legalizes with the detailed placer over every cell that is not locked, so every
# placed cell is locked for it and only the diodes move.
set antennas_routed [antenna_nets]
set antennas $antennas_routed
set diodes_before [diode_count $route(diode)]
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < $route(antenna_iterations)} {
    incr antenna_rounds
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    repair_antennas $route(diode) -iterations 1 -ratio_margin $route(antenna_margin) -allow_congestion
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set markers [route_block]
    set antennas [antenna_nets]
    puts "route: antenna round $antenna_rounds, $antennas antenna nets, $markers markers"
}
set diodes [expr {[diode_count $route(diode)] - $diodes_before}]

lassign [cell_utilization] cell_area utilization
set summary [open $out/reports/route.txt w]
puts $summary "drc_markers $markers"
puts $summary "wire_length_um $wire_length"
puts $summary "antenna_nets_routed $antennas_routed"
puts $summary "antenna_nets $antennas"
puts $summary "antenna_diodes $diodes"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $summary
puts [exec cat $out/reports/route.txt]

write_db $out/route.odb
