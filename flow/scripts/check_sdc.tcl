source flow/scripts/common.tcl

set sdc $::env(SDC)
read_checkpoint place
read_constraints $sdc
set_wire_parasitics
estimate_parasitics -placement

tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
if {[string length [string trim $unconstrained]]} {
    error "$sdc: unconstrained endpoints\n$unconstrained"
}
set mode [file rootname [file tail $sdc]]
report_checks -path_delay max -group_path_count 3 -digits 3 > $out/reports/place_setup_$mode.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/reports/place_hold_$mode.txt
puts [format "%s: worst setup slack %.3f ns, worst hold slack %.3f ns" $sdc [sta::worst_slack -max] [sta::worst_slack -min]]
