source flow/scripts/common.tcl
source eco/edge_hold/settings.tcl

# antennas on the routed wires, in a session that read them from the file, with the release's
# diode, rounds and margin. Only nets that the ECO routed can break a rule, since the rest were
# clean in the start database.
read_db $out/route_2.odb
read_libraries
set_routing_adjustments
set before [antenna_nets]
set diodes_before [master_count $route(diode)]
lassign [antenna_rounds $route(diode) $eco(antenna_iterations) $eco(antenna_margin) antenna] \
    antennas rounds markers rerouted
set diodes [expr {[master_count $route(diode)] - $diodes_before}]
puts "antennas: $before nets over a ratio before, $antennas after $rounds rounds, $diodes diodes, $markers markers"
if {$antennas > 0 || $markers > 0} {
    error "antennas: $antennas antenna nets and $markers router markers are left"
}
if {$rounds > 0} {
    regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $::routed] end] \
        -> wire_length
    set handle [open $out/reports/route.txt w]
    puts $handle "drc_markers $markers"
    puts $handle "wire_length_um $wire_length"
    close $handle
}
set handle [open $out/antenna_nets.txt w]
puts $handle [join $rerouted "\n"]
close $handle
write_db $out/route.odb
