source flow/scripts/common.tcl
source flow/scripts/macro_diodes.tcl

read_db $out/cts.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_max_transition $place(max_slew_ns) [current_design]
set_routing_adjustments

# clock nets route on default rules. With the tree's wider rules the router gives them up one
# net at a time under congestion, with a full set of rip-up rounds for each.
foreach net [[block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

set congestion_file $out/reports/grt_congestion.rpt
file delete $congestion_file
tee -variable routed [list global_route -congestion_iterations $grt(congestion_iterations) \
    -congestion_report_file $congestion_file -allow_congestion -verbose]

# repair on the global route
# its wires are longer than the placement's estimate, so slew, setup and hold are repaired on
# them before any wire is drawn. Setup keeps a margin for the detailed wires. The block is then routed again from the start, because an
# incremental route after the repairs ended with congestion, and antennas are repaired on the
# detailed wires in the route stage.
estimate_parasitics -global_routing
set cells_before [dict create]
foreach inst [[block] getInsts] {
    dict set cells_before [$inst getName] 1
}
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $grt(setup_margin_ns) -repair_tns $place(repair_tns) \
    -max_passes $place(repair_passes)
set instances_before_hold [llength [[block] getInsts]]
repair_timing -hold -hold_margin $cts(hold_margin_ns) -max_buffer_percent $cts(max_buffer_pct)
set hold_buffers [expr {[llength [[block] getInsts]] - $instances_before_hold}]
set new_cells [lmap inst [[block] getInsts] { expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst} }]
puts "repair buffers off the column: [off_column $new_cells 1] moves"

# a diode beside each SRAM input and each input that an SRAM output drives (macro_diodes.tcl),
# legalized with the repair's cells and routed from the start below
set macro_diodes [llength [macro_diodes grt]]
detailed_placement
check_macro_diodes grt
tee -variable rerouted [list global_route -congestion_iterations $grt(congestion_iterations) \
    -congestion_report_file $out/reports/grt_repair_congestion.rpt -allow_congestion]

# timing comes first, because the checks below drop the routes that the estimate reads
estimate_parasitics -global_routing
path_groups
report_paths grt

check_placement -verbose
global_connect
tee -variable antennas {check_antennas}

# overflow after the repairs where the incremental route reports it, else the first route's
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $routed -> overflow
regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $rerouted -> overflow
regexp {Total wirelength: (\d+) um} $routed -> wire_length
set violations 0
regexp {Found (\d+) net violations} $antennas -> violations
write_summary grt [list overflow $overflow wire_length_um $wire_length antenna_nets $violations \
    hold_buffers $hold_buffers macro_diodes $macro_diodes]

check_loads grt
write_db $out/grt.odb
