source flow/scripts/common.tcl

read_db $out/grt.odb
set_routing_adjustments

# the router stalls at about a hundred markers after 15 rounds on this block, so it stops
# after route(end_iteration) rounds and leaves those to the ECO stage
set markers [route_detailed route_drc]
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $routed] end] \
    -> wire_length
set antennas [antenna_nets]

set summary [open $out/reports/route_detailed.txt w]
puts $summary "drc_markers $markers"
puts $summary "wire_length_um $wire_length"
puts $summary "antenna_nets_routed $antennas"
close $summary
puts [exec cat $out/reports/route_detailed.txt]

write_db $out/route_detailed.odb
