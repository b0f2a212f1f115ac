source flow/config.tcl

set out $design(build)
file mkdir $out/reports
set_thread_count $design(threads)

proc read_libraries {} {
    global kit
    foreach lib [concat [list $kit(slow_lib)] $kit(macro_slow_libs)] {
        read_liberty $lib
    }
}

proc read_checkpoint {stage} {
    global out
    read_db $out/$stage.odb
    read_libraries
}

# any STA warning while the SDC is read, such as a name that matches nothing, stops the flow
proc read_constraints {{sdc flow/sdc/chert_ct.sdc}} {
    tee -variable messages -quiet "read_sdc $sdc"
    puts $messages
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $messages]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] STA warnings:\n[join $warnings \n]"
    }
}

proc set_wire_parasitics {} {
    global place
    set_wire_rc -signal -resistance [lindex $place(signal_rc) 0] -capacitance [lindex $place(signal_rc) 1]
    set_wire_rc -clock -resistance [lindex $place(clock_rc) 0] -capacitance [lindex $place(clock_rc) 1]
}

proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# standard-cell area over the core area outside the macros
proc cell_utilization {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master isCore]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list $cells [expr {$cells / ($core_area - $macros)}] $core_area $macros]
}
