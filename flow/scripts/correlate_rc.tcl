# wire estimates against extraction on a routed database, run by correlate_rc.py from the
# repository root: openroad -exit flow/scripts/correlate_rc.tcl
#
#   RC_ODB        routed database (guides and wires), e.g. the sign-off layout's final.odb
#   RC_SPEF       extracted SPEF read into the slow corner, e.g. sign-off's slow_1p08V_125C.spef
#   RC_SPEF_FAST  extracted SPEF read into the fast corner (optional, else RC_SPEF)
#   RC_PHASE      "lengths": routed and guide lengths per layer only (of an earlier database)
#                 "dump": nets, pin loads, routed and guide lengths per layer, slacks on the SPEF
#                 "estimate": slacks and SPEF of both estimates for each set in RC_SETS
#   RC_SETS       name file ...: each file sets place(signal_rc), place(clock_rc), grt(layer_rc);
#                 "-" keeps flow/config.tcl as it is
#   RC_FAST_SCALE with "estimate": the fast corner's capacitance is this times the set's (sign-off
#                 scales its corners by *C_UNIT, 1.12 slow and 0.88 fast, so 0.786 for a slow fit)
#   FLOW_OUT      output folder (common.tcl makes its reports folder there)
#
# the estimates are made the way the flow makes them: set_wire_parasitics and
# estimate_parasitics -placement as in place.tcl and cts.tcl, set_layer_parasitics and
# estimate_parasitics -global_routing as in grt.tcl, the latter on the guides kept in the
# database. Timing is the flow's: flow SDC with the tree built, slow and fast corners.

source flow/scripts/common.tcl

read_db $::env(RC_ODB)
if {$::env(RC_PHASE) eq "lengths"} {
    grt::have_routes
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $::env(FLOW_OUT)/lengths_earlier.csv
    exit
}
read_corners
set ::clock_tree_built 1
read_constraints
set_dont_use_cells

# worst slack of each endpoint: setup and hold at the slow corner, hold at the fast one. With
# traced, the nets of the data path to each of that many worst endpoints, to tell the paths
# that run through a detoured net.
proc dump_slacks {file {traced 0}} {
    set handle [open $file w]
    foreach {scene side} {slow max slow min fast min} {
        set worst [dict create]
        set ends [sta::find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 \
            -endpoint_path_count 1 -sort_by_slack]
        foreach end $ends {
            set pin [get_full_name [$end pin]]
            set slack [expr {[$end slack] * 1e9}]
            if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
                dict set worst $pin [list $slack [get_full_name [sta::get_property $end startpoint]]]
            }
        }
        dict for {pin found} $worst {
            puts $handle [join [list $scene $side $pin {*}$found] \t]
        }
        foreach end [lrange $ends 0 [expr {$traced - 1}]] {
            set nets {}
            foreach pin [[$end path] pins] {
                set net [$pin net]
                if {$net ne "NULL" && [sta::pin_direction $pin] eq "output"} {
                    lappend nets [get_full_name $net]
                }
            }
            puts $handle [join [list path $scene $side [get_full_name [$end pin]] {*}$nets] \t]
        }
    }
    foreach {corner wns tns hold} [corner_slacks] {
        puts $handle [join [list summary $corner $wns $tns $hold] \t]
    }
    close $handle
}

set out $::env(FLOW_OUT)
if {$::env(RC_PHASE) eq "dump"} {
    # each net's driver, whether it is in the clock network, and the load of each sink pin
    set nets [open $out/nets.tsv w]
    set loads [open $out/loads.tsv w]
    foreach pin [get_pins -hierarchical *] {
        set net [$pin net]
        if {$net eq "NULL"} continue
        set direction [sta::pin_direction $pin]
        if {$direction eq "output"} {
            puts $nets [join [list [get_full_name $net] [sta::is_clock $pin] [get_full_name $pin]] \t]
        } elseif {$direction eq "input"} {
            set port [$pin liberty_port]
            set cap [expr {$port eq "NULL" ? 0.0 : [get_property $port capacitance]}]
            puts $loads [join [list [get_full_name $net] [get_full_name $pin] $cap] \t]
        }
    }
    set sources {}
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
        puts $nets [join [list [$net getName] [expr {[$bterm getName] in $sources}] [$bterm getName]] \t]
    }
    close $nets
    close $loads

    # routed and guide lengths per layer, with via counts, from the router's own report
    grt::have_routes
    report_wire_length -net [get_nets *] -global_route -detailed_route -verbose -file $out/lengths.csv

    foreach {corner file} [list slow $::env(RC_SPEF) fast \
            [expr {[info exists ::env(RC_SPEF_FAST)] ? $::env(RC_SPEF_FAST) : $::env(RC_SPEF)}]] {
        read_spef -corner $corner $file
    }
    dump_slacks $out/slacks_extracted.tsv 1000
} else {
    grt::have_routes
    set defaults [list $place(signal_rc) $place(clock_rc) $grt(layer_rc)]
    # RC_QUICK: names of sets whose estimates are written without timing, RC_PROBES: names of sets
    # of which only the global-route estimate is written
    set quick [expr {[info exists ::env(RC_QUICK)] ? $::env(RC_QUICK) : {}}]
    set probes [expr {[info exists ::env(RC_PROBES)] ? $::env(RC_PROBES) : {}}]
    foreach {name file} $::env(RC_SETS) {
        lassign $defaults place(signal_rc) place(clock_rc) grt(layer_rc)
        if {$file ne "-"} {
            source $file
        }
        puts "$name: signal $place(signal_rc) clock $place(clock_rc) layers $grt(layer_rc)"
        set_wire_parasitics
        set_layer_parasitics
        if {[info exists ::env(RC_FAST_SCALE)]} {
            foreach kind {signal clock} {
                lassign $place(${kind}_rc) r c
                set_wire_rc -$kind -corner fast -resistance $r -capacitance [expr {$c * $::env(RC_FAST_SCALE)}]
            }
            foreach {layer r c} $grt(layer_rc) {
                set_layer_rc -layer $layer -corner fast -resistance $r -capacitance [expr {$c * $::env(RC_FAST_SCALE)}]
            }
        }
        if {$name ni $probes} {
            estimate_parasitics -placement -spef_file $out/${name}_placement.spef
            if {$name ni $quick} {
                dump_slacks $out/slacks_${name}_placement.tsv
            }
        }
        estimate_parasitics -global_routing -spef_file $out/${name}_global_route.spef
        if {$name ni $quick && $name ni $probes} {
            dump_slacks $out/slacks_${name}_global_route.tsv
        }
    }
    # the estimates are written for each corner alike; the slow one is kept
    foreach file [glob -nocomplain $out/*_fast.spef] {
        file delete $file
    }
}
