source flow/scripts/common.tcl
source eco/edge_hold/settings.tcl
source flow/scripts/macro_diodes.tcl

read_db $out/route_1.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells

# extraction in a session of its own on the database file, as in the release's ECO stage:
# the extractor's long paths must never reach the router of this session
proc extract {odb spef} {
    global out
    set script $out/extract.tcl
    set handle [open $script w]
    puts $handle [list read_db $odb]
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle [list extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
    puts $handle [list write_spef $out/$spef]
    close $handle
    exec {*}[auto_execok openroad] -no_init -exit $script > $out/[file rootname $spef].log 2>@1
    read_extraction $out/$spef
}
extract $out/route_1.odb repair_before.spef

set names {}
set handle [open $out/route_nets.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    lappend names [string trim $line]
}
close $handle

# the checked pins: every load on a changed net and every pin of a new cell
proc checked_pins {names} {
    set pins {}
    foreach name $names {
        set net [[block] findNet $name]
        if {$net eq "NULL" || ![signal_net $net] || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend pins [get_pins [$iterm getName]]
            }
        }
    }
    return $pins
}

proc worst {pins kind} {
    set result {}
    foreach pin $pins {
        set slack [get_property $pin slack_$kind]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$result eq "" || $slack < [lindex $result 0]} {
            set result [list $slack [get_full_name $pin]]
        }
    }
    return $result
}

set pins [checked_pins $names]
puts "repair: [llength $pins] pins on [llength $names] changed nets"
set before [corner_slacks]
puts "repair: before, whole block: $before"
puts "repair: before, changed nets: setup [worst $pins max], hold [worst $pins min]"

# hold: delay cells in front of each endpoint on a changed net that is short of the margin
set inserted 0
set added_nets {}
for {set round 1} {$round <= $patch(hold_rounds)} {incr round} {
    set short {}
    foreach pin $pins {
        set slack [get_property $pin slack_min]
        if {$slack eq "" || $slack eq "INF" || $slack >= $patch(hold_margin_ns)} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[matches [[[$iterm getInst] getMaster] getName] $patch(endpoint_masters)] && [[$iterm getMTerm] getName] in $patch(endpoint_pins)} {
            lappend short $pin
        }
    }
    if {![llength $short]} break
    foreach pin $short {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set name "eco_edge_hold_hold_[incr inserted]"
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $patch(hold_buffer) -net [get_nets [$net getName]] -load_pins [list $pin] \
            -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"
        # insert_buffer appends a number to the names that it is given: the load's new net is
        # read back from its pin
        set added [$iterm getNet]
        if {$added eq "NULL" || $added eq $net} {
            error "repair: no new net at [$iterm getName] after insert_buffer"
        }
        lappend added_nets [$net getName] [$added getName]
    }
    puts "repair: hold round $round, [llength $short] delay cells"
}

# a diode beside each SRAM pin whose net the repair changed (flow/scripts/macro_diodes.tcl)
set locked [lock_placed]
foreach inst [macro_diodes eco_edge_hold] {
    foreach iterm [$inst getITerms] {
        if {[signal_net [$iterm getNet]]} {
            lappend added_nets [[$iterm getNet] getName]
        }
    }
}
foreach inst [[block] getInsts] {
    if {[string match eco_edge_hold_hold_* [$inst getName]] || [string match macro_diode_eco_edge_hold_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
unlock $locked
global_connect

set after [corner_slacks]
puts "repair: after, whole block (estimates on the new wires): $after"
puts "repair: after, changed nets: setup [worst $pins max], hold [worst $pins min]"
puts "repair: $inserted delay cells"
set handle [open $out/repair_nets.txt w]
puts $handle [join [lsort -unique $added_nets] "\n"]
close $handle
write_db $out/repair.odb
