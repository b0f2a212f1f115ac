source flow/scripts/common.tcl

read_db $out/grt.odb
set_routing_adjustments

set drc_file $out/reports/route_drc.rpt
file delete $drc_file
# the router stalls at about a hundred markers after 15 rounds on this block, so it stops
# after route(end_iteration) rounds and leaves those to the ECO stage
tee -variable routed [list detailed_route -output_drc $drc_file -droute_end_iter $route(end_iteration) \
    -drc_report_iter_step 5 -verbose 1]

set markers 0
if {[file exists $drc_file]} {
    set handle [open $drc_file]
    set markers [regexp -all {violation type} [read $handle]]
    close $handle
}
set wire_length 0
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $routed] end] -> wire_length

lassign [cell_utilization] cell_area utilization
set summary [open $out/reports/route.txt w]
puts $summary "drc_markers $markers"
puts $summary "wire_length_um $wire_length"
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
close $summary
puts [exec cat $out/reports/route.txt]

write_db $out/route.odb
