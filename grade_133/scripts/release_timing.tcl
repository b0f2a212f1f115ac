source flow/scripts/common.tcl

# the released layout of release 1.2, unchanged, against the grade's constraints
set start $::env(TIMING_DB)
set extraction [file rootname $start]
set report $::env(TIMING_REPORT)
read_db $start
read_corners
set ::clock_tree_built 1
read_constraints $::env(TIMING_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner ${extraction}_$corner.spef
}

# the unit of a pin: the first level of its instance name, lanes by number, a port by its group
proc unit {pin} {
    if {[get_property $pin is_port]} {
        return "port [regsub {\[\d+\]$} [get_full_name $pin] {}]"
    }
    set name [file dirname [get_full_name $pin]]
    if {[regexp {^(lanes\\?\[\d+\\?\])\.} $name -> lane]} {
        return [regsub -all {\\} $lane {}]
    }
    if {[regexp {^([^.]+)\.} $name -> first]} {
        return $first
    }
    return top
}

set handle [open $report w]
foreach {corner kind} {slow max fast min slow min fast max} {
    set paths [find_timing_paths -path_delay $kind -scenes $corner -group_path_count 200000 \
        -endpoint_path_count 1 -slack_max 0.0 -unique_paths_to_endpoint]
    set classes [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set from [unit [get_property $path startpoint]]
        set to [unit [get_property $path endpoint]]
        set key [list $from $to]
        if {![dict exists $classes $key]} {
            dict set classes $key [list 0 0.0 0.0 [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        lassign [dict get $classes $key] count worst total first_start first_end
        if {$slack < $worst} {
            set first_start [get_full_name [get_property $path startpoint]]
            set first_end [get_full_name [get_property $path endpoint]]
        }
        dict set classes $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $first_start $first_end]
    }
    puts $handle "== $corner [expr {$kind eq "max" ? "setup" : "hold"}]: [llength $paths] failing endpoints, worst [format %.3f [sta::worst_slack -scene $corner -$kind]] ns"
    set rows [lmap {key value} $classes { list {*}$key {*}$value }]
    foreach row [lsort -real -index 3 $rows] {
        lassign $row from to count worst total first_start first_end
        puts $handle [format "%-14s -> %-14s %6d endpoints  worst %7.3f  total %9.3f  %s -> %s" $from $to $count $worst $total $first_start $first_end]
    }
}


# the SRAM read paths and each macro's clock lead over its own A_DOUT capture registers: the
# capture clock's early latency of each read path less the macro clock pin's late arrival, both at
# the slow corner, whose late arrival is the latest of the corners
puts $handle "== SRAM read paths and clock leads, slow corner"
foreach macro [macros] {
    set name [$macro getName]
    set macro_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
    set reads [find_timing_paths -path_delay max -scenes slow -from $name -group_path_count 1000 -endpoint_path_count 1]
    set leads [lmap path $reads { expr {[$path target_clk_delay] * 1e9 - $macro_arrival} }]
    # a new search frees the path ends of the one before
    set read_slack [get_property [lindex $reads 0] slack]
    set hold_slack [get_property [find_timing_paths -path_delay min -scenes fast -from $name -group_path_count 1] slack]
    puts $handle [format "%-24s %-32s clock pin %.3f ns, lead min %.3f mean %.3f ns over %d reads, read setup slack %.3f, fast hold slack %.3f" \
        $name [[$macro getMaster] getName] $macro_arrival [tcl::mathfunc::min {*}$leads] \
        [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] [llength $leads] \
        $read_slack $hold_slack]
}
close $handle
puts [exec cat $report]
