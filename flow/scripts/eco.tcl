source flow/scripts/common.tcl

read_db $out/fill.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_max_transition $place(max_slew_ns) [current_design]
set_routing_adjustments

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/eco_before.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_before.spef
}
set before [corner_slacks]
puts "before the change: $before"

# every instance's master, to find what the repair added or resized
set placed [dict create]
foreach inst [[block] getInsts] {
    dict set placed [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# the long clock wires to the SRAM clock pins, then slew and capacitance on signal nets, then
# setup and hold, all on the extracted wires
repair_clock_nets
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_timing -setup -setup_margin $eco(setup_margin_ns) -max_passes $eco(repair_passes)
repair_timing -hold -hold_margin $eco(hold_margin_ns) -max_buffer_percent $eco(max_buffer_pct)

# only new and resized cells move in legalization
set changed {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } elseif {![[$inst getMaster] isBlock]} {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# every signal net loses its wires and is routed again along the new guides. The router stops
# on its own wires where it reads them back at off-grid macro and port pins (DRT-1010,
# non-orthogonal wire), so keeping the untouched nets' wires is not an option here.
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
set markers 0
if {[llength $changed]} {
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $grt(congestion_iterations) \
        -congestion_report_file $out/reports/eco_congestion.rpt

    set drc_file $out/reports/eco_drc.rpt
    file delete $drc_file
    detailed_route -output_drc $drc_file -droute_end_iter $route(end_iteration) -verbose 1
    if {[file exists $drc_file]} {
        set markers [regexp -all {violation type} [exec cat $drc_file]]
    }
} else {
    global_route -end_incremental
}
puts "eco: [llength $changed] new or resized cells on [dict size $touched] nets"
filler_placement $fill(cells)
check_placement -verbose
global_connect

tee -variable antennas {check_antennas}
set violations 0
regexp {Found (\d+) net violations} $antennas -> violations
write_summary eco [list changed_cells [llength $changed] changed_nets [dict size $touched] \
    drc_markers $markers antenna_nets $violations before [join $before ,]]

write_db $out/eco.odb
