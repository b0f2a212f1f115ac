# chains are stitched in a serpentine through bands of rows, so that each chain covers one
# stretch of the core. A synchronizer's first stage is always followed by its own second
# stage, so no chain ends on it and its output feeds no other flip-flop.

proc scan_units {flops} {
    global scan
    set by_name [dict create]
    foreach flop $flops {
        dict set by_name [$flop getName] $flop
    }
    set seconds [dict create]
    set units {}
    foreach flop $flops {
        set name [$flop getName]
        if {[string match $scan(sync_first_stage) $name]} {
            set second_name [string map {stage1 stage2} $name]
            if {![dict exists $by_name $second_name]} {
                error "synchronizer $name has no second stage $second_name in its domain"
            }
            lappend units [list $flop [dict get $by_name $second_name]]
            dict set seconds $second_name 1
        }
    }
    foreach flop $flops {
        if {![dict exists $seconds [$flop getName]] && ![string match $scan(sync_first_stage) [$flop getName]]} {
            lappend units [list $flop]
        }
    }
    return $units
}

proc serpentine {units} {
    global scan
    set band [dbu $scan(band_height)]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $unit]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc split_balanced {units count} {
    set total 0
    foreach unit $units {
        incr total [llength $unit]
    }
    set chains {}
    set chain {}
    set filled 0
    set index 0
    foreach unit $units {
        set target [expr {($index + 1) * $total / double($count)}]
        if {$filled + [llength $unit] / 2.0 > $target && $index < $count - 1 && [llength $chain]} {
            lappend chains $chain
            set chain {}
            incr index
        }
        lappend chain {*}$unit
        incr filled [llength $unit]
    }
    lappend chains $chain
    return $chains
}

proc output_net {flop} {
    set iterm [$flop findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$flop getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return $bterm
}

proc stitch {chain index} {
    global scan
    set scan_in [port_net "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [block] "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach flop $chain {
        [$flop findITerm $scan(data_pin)] connect $previous
        set previous [output_net $flop]
    }

    # the tie cell that drove the scan output low in the RTL goes with its net
    set scan_out [port_net "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && ![llength [$tied getBTerms]]} {
        set loads 0
        foreach iterm [$tied getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {!$loads} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }
}

set domain_flops [dict create $design(core_clock) {} $design(ring_clock) {}]
foreach inst [[block] getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
        dict lappend domain_flops [$property getValue] $inst
    }
}

# chain ends
# each core chain begins and ends on a flip-flop of the ungated clock next to its scan ports,
# so that the ports see registers at the mean clock arrival, never one behind a gate or at an
# SRAM output. The clock root is not built yet, so these are the flip-flops on the port's net.
proc port_distance {flop port} {
    lassign [$flop getLocation] x y
    set box [[port_net $port] getBBox]
    return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
}

# a register that enables a clock gate is left out, since it moves beside its gate later
proc enables_gate {flop} {
    global kit
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $kit(clock_gate)} {
            return 1
        }
    }
    return 0
}

set root_net [[port_net $design(core_clock)] getNet]
set ends {}
set core_flops {}
foreach flop [dict get $domain_flops $design(core_clock)] {
    set name [$flop getName]
    if {[[$flop findITerm CLK] getNet] eq $root_net && ![string match *stage?_q* $name] && ![enables_gate $flop]} {
        lappend ends $flop
    } else {
        lappend core_flops $flop
    }
}
set heads {}
set tails {}
for {set index 0} {$index < $scan(core_chains)} {incr index} {
    foreach {port list} [list "scan_in\[$index\]" heads "scan_out\[$index\]" tails] {
        if {![llength $ends]} {
            error "too few flip-flops of the ungated clock to begin and end every chain"
        }
        set keyed [lmap flop $ends { list [port_distance $flop $port] $flop }]
        set nearest [lindex [lsort -integer -index 0 $keyed] 0 1]
        lappend $list $nearest
        set ends [lsearch -all -inline -not -exact $ends $nearest]
    }
}
lappend core_flops {*}$ends

set chains [split_balanced [serpentine [scan_units $core_flops]] $scan(core_chains)]
set chains [lmap head $heads chain $chains tail $tails { list [list $head] {*}$chain [list $tail] }]
lappend chains [lmap unit [serpentine [scan_units [dict get $domain_flops $design(ring_clock)]]] { join $unit }]
set chains [lmap chain $chains { concat {*}$chain }]
if {[llength $chains] != $scan(core_chains) + 1} {
    error "[llength $chains] scan chains built, $scan(core_chains) + 1 expected"
}

set listing [open $out/scan_chains.txt w]
set index 0
foreach chain $chains {
    if {[string match $scan(sync_first_stage) [[lindex $chain end] getName]]} {
        error "scan chain $index ends on synchronizer stage [[lindex $chain end] getName]"
    }
    stitch $chain $index
    set clock [expr {$index == $scan(ring_chain) ? $design(ring_clock) : $design(core_clock)}]
    puts $listing "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
    foreach flop $chain {
        puts $listing "  [string map {\\\[ \[ \\\] \]} [$flop getName]]"
    }
    puts "scan chain $index: $clock, [llength $chain] flip-flops"
    incr index
}
close $listing
