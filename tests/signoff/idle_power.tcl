source flow/scripts/common.tcl
set_thread_count 4

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : [file dirname $::env(CHECK_LOAD_TRACE)]}]
read_db $database

# The 15% target is judged at the typical corner (1.2 V, 25 C), where sign-off's power check and the
# specification's figures are taken: the target measures how much switching the clock gates leave
# between frames, and the typical corner is the operating point that stands for it. The slow corner
# (1.08 V, 125 C, capacitance as sign-off's max RC) is reported beside it and not judged: its supply
# and slower edges change idle and full load alike, and its leakage, the same idle or busy, is still
# about 1% of the idle power. Each corner has the macros' own views.
set judged typ
set reported slow
define_corners $judged $reported
read_liberty -corner typ $kit(cells)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $kit(macros) {
    read_liberty -corner typ $kit(srams)/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty -corner slow $kit(slow_lib)
foreach lib $kit(macro_slow_libs) {
    read_liberty -corner slow $lib
}
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "flow/sdc"}]
read_constraints $sdc_dir/func.sdc

# a database without routing is measured on placement estimates, and only when asked for
set routed 0
foreach net [[block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # one extraction with the kit's nominal rules, written and read back into each corner: an
    # extraction left in the session gives the timer no wire capacitance at all. The slow corner
    # takes the capacitance times 1.12, as sign-off's slow corner does with these rules (max RC).
    set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    file mkdir $work
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    write_spef $work/typ.spef
    exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT 1.12 PF/" $work/typ.spef > $work/slow.spef
    if {[catch {exec grep -m 1 -x "\\*C_UNIT 1.12 PF" $work/slow.spef}]} {
        puts "FAIL idle_power: no *C_UNIT 1 PF line in the head of $work/typ.spef"
        exit 1
    }
    read_spef -corner typ $work/typ.spef
    read_spef -corner slow $work/slow.spef
    set parasitics "extracted"
} elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "placement"} {
    # the same estimate at both corners
    set_wire_parasitics
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    puts "FAIL idle_power: $database has no routing to extract"
    exit 1
}

# standard-cell power of one trace at each corner: the whole minus macros and pads
set pins [expr {[llength [get_pins *]] + [llength [get_ports *]]}]
proc cell_power {trace} {
    global pins judged reported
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
    set found {}
    foreach corner [list $judged $reported] {
        puts "$corner corner:"
        report_power -scene $corner
        set groups [sta::design_power [sta::find_scene $corner]]
        set total [lindex $groups 3]
        set macro [lindex $groups 19]
        set pad [lindex $groups 23]
        puts [format "%s: %.1f%% of pins annotated, %s corner, standard cells %.4f mW, macros %.4f mW" \
            $trace $share $corner [expr {1e3 * ($total - $macro - $pad)}] [expr {1e3 * $macro}]]
        dict set found $corner [expr {$total - $macro - $pad}]
    }
    return $found
}

set idle [cell_power $::env(CHECK_IDLE_TRACE)]
set load [cell_power $::env(CHECK_LOAD_TRACE)]
foreach corner [list $judged $reported] {
    if {[dict get $load $corner] <= 0.0} {
        puts "FAIL idle_power: no full-load power at the $corner corner"
        exit 1
    }
    set share($corner) [expr {100.0 * [dict get $idle $corner] / [dict get $load $corner]}]
}
set figures [format "idle %.3f mW, full load %.3f mW, %.1f%% (at most 15%%), traces of %s, %s parasitics of %s" \
    [expr {1e3 * [dict get $idle $judged]}] [expr {1e3 * [dict get $load $judged]}] $share($judged) \
    $::env(CHECK_TRACED) $parasitics $database]
append figures [format "; judged at typ_1p20V_25C, slow_1p08V_125C gives idle %.3f mW, full load %.3f mW, %.1f%% (not judged)" \
    [expr {1e3 * [dict get $idle $reported]}] [expr {1e3 * [dict get $load $reported]}] $share($reported)]
if {$share($judged) > 15.0} {
    puts "FAIL idle_power: $figures"
    exit 1
}
puts "PASS idle_power: $figures"
