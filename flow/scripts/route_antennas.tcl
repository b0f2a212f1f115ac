source flow/scripts/common.tcl

# antenna repair with diodes on the detailed wires, in a session of its own (antenna_rounds).
# At e341aef the global route's repair, which sees only its estimate of the wires, left 80
# nets over a ratio after the detailed route.
read_db $out/route_detailed.odb
set_routing_adjustments

set handle [open $out/reports/route_detailed.txt]
set detailed [read $handle]
close $handle
regexp {drc_markers (\d+)} $detailed -> markers
regexp {wire_length_um ([\d.]+)} $detailed -> wire_length
regexp {antenna_nets_routed (\d+)} $detailed -> antennas_routed

set diodes_before [master_count $route(diode)]
lassign [antenna_rounds $route(diode) $route(antenna_iterations) $route(antenna_margin) route_antenna] \
    antennas rounds round_markers rerouted
if {$rounds > 0} {
    set markers $round_markers
    file copy -force $out/reports/route_antenna_$rounds.rpt $out/reports/route_drc.rpt
}
check_placement -verbose

lassign [cell_utilization] cell_area utilization
set summary [open $out/reports/route.txt w]
puts $summary "drc_markers $markers"
puts $summary "wire_length_um $wire_length"
puts $summary "antenna_nets_routed $antennas_routed"
puts $summary "antenna_nets $antennas"
puts $summary "antenna_rounds $rounds"
puts $summary "antenna_rerouted_nets [llength $rerouted]"
puts $summary "antenna_diodes [expr {[master_count $route(diode)] - $diodes_before}]"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $summary
puts [exec cat $out/reports/route.txt]

check_loads route
write_db $out/route.odb
