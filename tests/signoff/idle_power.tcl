source flow/scripts/common.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
read_db $database

# typical corner, macros by their own views
read_liberty $kit(cells)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $kit(macros) {
    read_liberty $kit(srams)/lib/${macro}_typ_1p20V_25C.lib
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
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    set parasitics "extracted"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    puts "FAIL idle_power: $database has no routing to extract"
    exit 1
}

# standard-cell power of one trace: the whole minus macros and pads
set pins [expr {[llength [get_pins *]] + [llength [get_ports *]]}]
proc cell_power {trace} {
    global pins
    tee -variable messages -quiet "read_vcd -scope $::env(CHECK_SCOPE) $trace"
    if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
        puts "FAIL idle_power: no annotation count from read_vcd of $trace"
        exit 1
    }
    set share [expr {100.0 * $annotated / $pins}]
    if {$share < 95.0} {
        puts [format "FAIL idle_power: %s annotates %d of %d pins (%.1f%%), 95%% needed" $trace $annotated $pins $share]
        exit 1
    }
    report_power
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    puts [format "%s: %.1f%% of pins annotated, standard cells %.4f mW, macros %.4f mW" \
        $trace $share [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}]]
    return [expr {$total - $macro - $pad}]
}

set idle [cell_power $::env(CHECK_IDLE_TRACE)]
set load [cell_power $::env(CHECK_LOAD_TRACE)]
if {$load <= 0.0} {
    puts "FAIL idle_power: no full-load power"
    exit 1
}
set share [expr {100.0 * $idle / $load}]
set figures [format "idle %.3f mW, full load %.3f mW, %.1f%% (at most 15%%), traces of %s, %s parasitics of %s" \
    [expr {1e3 * $idle}] [expr {1e3 * $load}] $share $::env(CHECK_TRACED) $parasitics $database]
if {$share > 15.0} {
    puts "FAIL idle_power: $figures"
    exit 1
}
puts "PASS idle_power: $figures"
