source flow/scripts/common.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set corner $::env(CHECK_CORNER)
set table $::env(CHECK_TABLE)
read_db $database

# one corner a session, with the kit's extraction rules for that corner
set rules_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
switch $corner {
    slow {
        set libraries [concat [list $kit(slow_lib)] $kit(macro_slow_libs)]
        set rules $rules_dir/ihp-sg13g2.max.magic.rules
    }
    fast {
        set libraries [concat [list $kit(fast_lib)] $kit(macro_fast_libs)]
        set rules $rules_dir/ihp-sg13g2.min.magic.rules
    }
}
foreach library $libraries {
    read_liberty $library
}
set ::clock_tree_built 1
read_constraints flow/sdc/func.sdc

# a database without routing is measured on placement estimates, and only when asked for
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rules
    set parasitics "extracted ([file tail $rules])"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    puts "FAIL clock_tree: $database has no routing to extract"
    exit 1
}

# branch of a clock net, found through buffers, inverters, delay cells and fine gates
array set branch_of {}
proc branch {net} {
    global branch_of design kit
    set key [$net getName]
    if {[info exists branch_of($key)]} {
        return $branch_of($key)
    }
    set found other
    foreach bterm [$net getBTerms] {
        switch [$bterm getName] \
            $design(core_clock) { set found root } \
            $design(ring_clock) { set found ring }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $kit(clock_gate) && [regexp {^u_cg_([a-z]+)\.} [$inst getName] -> name]} {
            set found $name
        } elseif {$master eq $kit(clock_gate)} {
            set found [branch [[$inst findITerm CLK] getNet]]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set found [branch [[$inst findITerm A] getNet]]
        }
    }
    set branch_of($key) $found
    return $found
}

# late arrival of the rising edge at every register and macro clock pin
set branches {root memory array score filter ring other}
foreach name $branches {
    set latencies($name) {}
}
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        puts "FAIL clock_tree: no clock arrival at [get_full_name $pin]"
        exit 1
    }
    set name [branch [$iterm getNet]]
    lappend latencies($name) $arrival
    set latency([get_full_name $pin]) $arrival
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set report [open $table w]
puts $report [format "%-6s %-14s %6s %9s %9s %9s %9s" corner branch sinks min_ns mean_ns max_ns skew_ns]
foreach name $branches {
    set values $latencies($name)
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%-6s %-14s %6d %9.3f %9.3f %9.3f %9.3f" $corner $name [llength $values] \
        $low [mean $values] $high [expr {$high - $low}]]
}
if {[llength $latencies(other)]} {
    puts "FAIL clock_tree: [llength $latencies(other)] clock pins on no known branch"
    exit 1
}

# port registers: each one within 2% of its clock's period of their mean, the sign-off bound for port paths
set failures {}
foreach clock [list $design(core_clock) $design(ring_clock)] {
    set period [get_property [get_clocks $clock] period]
    set bound [expr {0.02 * $period}]
    set ports {}
    foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
        lappend ports [get_cells -of_objects $pin]
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
        if {[get_property $pin direction] ne "input"} continue
        lappend ports [get_cells -of_objects $pin]
    }
    set values {}
    set names {}
    foreach cell [lsort -unique $ports] {
        foreach pin [get_pins -of_objects $cell] {
            set name [get_full_name $pin]
            if {![info exists latency($name)]} continue
            if {[lsearch -exact [get_full_name [get_property $pin clocks]] $clock] < 0} continue
            lappend values $latency($name)
            lappend names $name
        }
    }
    if {![llength $values]} {
        lappend failures "no port registers found on $clock"
        continue
    }
    set center [mean $values]
    set worst 0.0
    set worst_name ""
    foreach value $values name $names {
        if {abs($value - $center) > $worst} {
            set worst [expr {abs($value - $center)}]
            set worst_name $name
        }
    }
    puts $report [format "%-6s %-14s %6d %9.3f %9.3f %9.3f %9.3f  farthest %s, %.3f ns from the mean, bound %.3f ns" \
        $corner "port_$clock" [llength $values] [tcl::mathfunc::min {*}$values] $center \
        [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
        $worst_name $worst $bound]
    if {$worst > $bound} {
        lappend failures [format "%s port register %s is %.3f ns from the mean, bound %.3f ns" $clock $worst_name $worst $bound]
    }
}
close $report
puts [exec cat $table]

if {[llength $failures]} {
    puts "FAIL clock_tree: $corner, [join $failures {; }], $parasitics on $database"
    exit 1
}
puts "PASS clock_tree: $corner, port registers within 2% of the period of their mean, $parasitics on $database"
