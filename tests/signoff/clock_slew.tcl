source flow/scripts/common.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set limit $::env(CHECK_LIMIT_NS)
read_db $database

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
read_constraints $::env(CHECK_SDC_DIR)/$mode.sdc

set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rules
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
} else {
    puts "FAIL clock_slew: $database has no routing to extract"
    exit 1
}

# every pin that the timer puts on a clock path: tree buffers, gates and register clock pins
set pins 0
set over 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} continue
    incr pins
    set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
set figures [format "%s %s: %d clock pins, worst %.3f ns at %s, limit %.3f ns, %d over" \
    $mode $corner $pins $worst $worst_pin $limit $over]
if {$pins == 0 || $over} {
    puts "FAIL clock_slew: $figures"
    exit 1
}
puts "PASS clock_slew: $figures"
