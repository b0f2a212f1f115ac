source flow/scripts/common.tcl
source eco/edge_hold/settings.tcl
package require json

read_db $::env(ECO_START)
read_libraries

set handle [open $::env(ECO_PLAN)]
set plan [json::json2dict [read $handle]]
close $handle

proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "no instance $name in the database"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# a load is a pin that serves the function: antenna diodes do not count
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match $::route(diode) [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return [concat $loads [$net getBTerms]]
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched [$net getName] 1
    }
}

proc connect {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# new registers: scan flip-flops with the names of the synthesized ones
set new_cells {}
set new_nets [dict create]
set register_q [dict create]
foreach register [dict get $plan new_registers] {
    set name [dict get $register name]
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $patch(scan_flop)] [db_name $name]]
    set net [odb::dbNet_create [block] [db_name [regsub {_reg$} $name {}]]]
    [$inst findITerm Q] connect $net
    dict set register_q $name $net
    lappend new_cells $inst
}

# copied gates with their own names, and the nets between them
foreach cell [dict get $plan cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    if {$master eq "NULL"} {
        error "no master [dict get $cell master]"
    }
    set inst [odb::dbInst_create [block] $master "eco_edge_hold[dict get $cell name]"]
    lappend new_cells $inst
    dict set cell_inst [dict get $cell name] $inst
}
proc new_net {name} {
    global new_nets
    if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create [block] "eco_edge_hold_net[string map {[ _ ] _ . _} $name]"]
    }
    return [dict get $new_nets $name]
}

# an existing signal as the start database has it, with its buffered copies
proc anchor_net {reference} {
    if {[dict exists $reference instance]} {
        set iterm [[find_inst [dict get $reference instance]] findITerm [dict get $reference pin]]
        set net [$iterm getNet]
    } elseif {[dict exists $reference port]} {
        set bterm [[block] findBTerm [dict get $reference port]]
        if {$bterm eq "NULL"} {
            error "no port [dict get $reference port]"
        }
        set net [$bterm getNet]
    } else {
        error "not an anchor: $reference"
    }
    if {$net eq "NULL"} {
        error "$reference has no net"
    }
    return $net
}

# an input port reaches the logic through its hold delay cells, which then count as copies
proc buffered_copies {net} {
    set copies [list $net]
    set buffers [expr {[llength [$net getBTerms]] ? $::patch(port_copy_buffers) : $::patch(copy_buffers)}]
    set index 0
    while {$index < [llength $copies]} {
        set current [lindex $copies $index]
        incr index
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![matches [[$inst getMaster] getName] $buffers]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                lappend copies $output
            }
        }
    }
    return $copies
}

set pending_anchors {}
set tie_count 0
proc resolve {reference iterm} {
    global register_q pending_anchors tie_count new_cells patch
    if {[dict exists $reference new]} {
        connect $iterm [new_net [dict get $reference new]]
    } elseif {[dict exists $reference new_register]} {
        connect $iterm [dict get $register_q [dict get $reference new_register]]
    } elseif {[dict exists $reference const]} {
        set master [expr {[dict get $reference const] ? $patch(tie_high) : $patch(tie_low)}]
        set tie [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $master 0]] "eco_edge_hold_tie_[incr tie_count]"]
        lappend new_cells $tie
        set net [odb::dbNet_create [block] "eco_edge_hold_tie_[set tie_count]_net"]
        [$tie findITerm [lindex $master 1]] connect $net
        connect $iterm $net
    } else {
        # joined to the copy nearest the new cell once the cells have places
        lappend pending_anchors [list $iterm [anchor_net $reference]]
    }
}

foreach cell [dict get $plan cells] {
    set inst [dict get $cell_inst [dict get $cell name]]
    dict for {pin reference} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[dict get $cell master] has no pin $pin"
        }
        if {[$iterm isOutputSignal]} {
            connect $iterm [new_net [dict get $reference new]]
        } else {
            resolve $reference $iterm
        }
    }
}
foreach register [dict get $plan new_registers] {
    set inst [find_inst [dict get $register name]]
    dict for {pin reference} [dict get $register pins] {
        if {$pin eq "Q"} continue
        resolve $reference [$inst findITerm $pin]
    }
}

# changed next states and changed enables of release gates
set old_nets {}
set target_insts {}
foreach target [dict get $plan targets] {
    set inst [find_inst [dict get $target instance]]
    set iterm [$inst findITerm [dict get $target pin]]
    lappend old_nets [$iterm getNet]
    lappend target_insts $inst
    resolve [dict get $target net] $iterm
}

# logic left without a load, back from the old inputs of the changed pins
set removed {}
set queue $old_nets
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [[block] findNet [$net getName]] eq "NULL"} continue
    if {[llength [functional_loads $net]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [matches [$master getName] $patch(kept_masters)]} continue
    if {[llength [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] && [$iterm getNet] ne $net && [$iterm getNet] ne "NULL" ? 1 : [continue]} }]]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend queue [$iterm getNet]
            touch [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        set diode [$iterm getInst]
        if {$diode ne $inst} {
            lappend removed [$diode getName]
            odb::dbInst_destroy $diode
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}


# places: each new cell at the mean of the pins it joins, repeated until the places settle.
# A new register sits at its clock leaf, chosen first from the leaves of its group's clock.
set fixed_places [dict create]
proc place_of {inst} {
    global estimate
    if {[info exists estimate($inst)]} {
        return $estimate($inst)
    }
    return [center $inst]
}

set leaf_sinks [dict create]
foreach register [dict get $plan new_registers] {
    set inst [find_inst [dict get $register name]]
    set best ""
    set candidates [dict create]
    foreach sibling [dict get $register clock_siblings] {
        set net [[[find_inst $sibling] findITerm CLK] getNet]
        dict set candidates [$net getName] $net
    }

    # the data side's place, to choose the nearest leaf with room
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[lsearch -exact $new_cells [$other getInst]] < 0} {
                lappend points [center [$other getInst]]
            }
        }
    }
    foreach pending $pending_anchors {
        if {[[lindex $pending 0] getInst] eq $inst} {
            set driver [driver_of [lindex $pending 1]]
            if {$driver ne ""} {
                lappend points [center [$driver getInst]]
            }
        }
    }
    set target [list [expr {[::tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 0 }]] / max(1, [llength $points])}] \
        [expr {[::tcl::mathop::+ 0 {*}[lmap p $points { lindex $p 1 }]] / max(1, [llength $points])}]]
    set best_distance ""
    dict for {name net} $candidates {
        set sinks [expr {[llength [$net getITerms]] - 1}]
        if {$sinks >= $patch(max_leaf_fanout)} continue
        set driver [driver_of $net]
        set distance [distance [center [$driver getInst]] $target]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "[dict get $register name]: no leaf of its clock has room under $patch(max_leaf_fanout) sinks"
    }
    [$inst findITerm CLK] connect $best
    touch $best
    set sinks [lmap iterm [$best getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne $inst ? [center [$iterm getInst]] : [continue]} }]
    set estimate($inst) [list [expr {[::tcl::mathop::+ {*}[lmap p $sinks { lindex $p 0 }]] / [llength $sinks]}] \
        [expr {[::tcl::mathop::+ {*}[lmap p $sinks { lindex $p 1 }]] / [llength $sinks]}]]
    dict set fixed_places $inst 1
    puts "patch: [dict get $register name] on clock leaf [$best getName] ([expr {[llength [$best getITerms]] - 1}] sinks), driven by [[[driver_of $best] getInst] getName]"
}

# scan: each new flip-flop into the nearest chain of its clock, after its nearest member
set chains {}
set handle [open $::env(ECO_CHAINS_IN)]
foreach line [split [string trimright [read $handle]] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)} $line -> index clock length in outport]} {
        lappend chains [dict create index $index clock $clock in $in out $outport members {}]
    } else {
        set chain [lindex $chains end]
        dict lappend chain members [string trim $line]
        lset chains end $chain
    }
}
close $handle

foreach register [dict get $plan new_registers] {
    set name [dict get $register name]
    set inst [find_inst $name]
    set spot $estimate($inst)
    set best ""
    for {set c 0} {$c < [llength $chains]} {incr c} {
        set chain [lindex $chains $c]
        if {[dict get $chain clock] ne [dict get $register clock_root]} continue
        set members [dict get $chain members]
        for {set m 0} {$m < [llength $members]} {incr m} {
            set member [[block] findInst [db_name [lindex $members $m]]]
            if {$member eq "NULL"} continue
            set distance [distance [center $member] $spot]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $c $m $distance]
            }
        }
    }
    if {$best eq ""} {
        error "$name: no chain of clock [dict get $register clock_root]"
    }
    lassign $best c m
    set chain [lindex $chains $c]
    set members [dict get $chain members]
    set q [dict get $register_q $name]
    if {$m == [llength $members] - 1} {
        set bterm [[block] findBTerm [dict get $chain out]]
        set shifted [$bterm getNet]
        $bterm disconnect
        $bterm connect $q
        touch $shifted
    } else {
        set next [[find_inst [lindex $members [expr {$m + 1}]]] findITerm $patch(scan_data_pin)]
        set shifted [$next getNet]
        connect $next $q
    }
    connect [$inst findITerm $patch(scan_data_pin)] $shifted
    lappend pending_anchors [list [$inst findITerm $patch(scan_enable_pin)] [[[block] findBTerm $design(scan_enable)] getNet]]
    dict set chain members [linsert $members [expr {$m + 1}] $name]
    lset chains $c $chain
    puts "patch: $name into chain [dict get $chain index] after [lindex $members $m]"
}

set handle [open $out/scan_chains.txt w]
foreach chain $chains {
    puts $handle "chain [dict get $chain index] clock [dict get $chain clock] length [llength [dict get $chain members]]\
        in [dict get $chain in] out [dict get $chain out]"
    foreach member [dict get $chain members] {
        puts $handle "  $member"
    }
}
close $handle

# the copied gates' places
foreach inst $new_cells {
    if {![dict exists $fixed_places $inst] && ![info exists estimate($inst)]} {
        set estimate($inst) [center [lindex $target_insts 0]]
    }
}
proc neighbours {inst} {
    global pending_anchors
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend points [place_of [$other getInst]]
            }
        }
    }
    foreach pending $pending_anchors {
        if {[[lindex $pending 0] getInst] eq $inst} {
            set driver [driver_of [lindex $pending 1]]
            if {$driver ne ""} {
                lappend points [center [$driver getInst]]
            }
        }
    }
    return $points
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $new_cells {
        if {[dict exists $fixed_places $inst]} continue
        set points [neighbours $inst]
        if {![llength $points]} continue
        set estimate($inst) [list [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
            [expr {[::tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
}

set fanout_buffers 0

# each existing signal joined at its nearest copy with room under the fanout limit. A port's
# own net is never joined, since the ports meet the logic through their buffers only.
foreach pending $pending_anchors {
    lassign $pending iterm net
    set spot [place_of [$iterm getInst]]
    set best ""
    set best_distance ""
    foreach copy [buffered_copies $net] {
        if {[llength [$copy getBTerms]] || [llength [functional_loads $copy]] >= $patch(max_fanout)} continue
        foreach other [$copy getITerms] {
            set distance [distance [center [$other getInst]] $spot]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $copy
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        # every copy is full: the nearest one hands its load nearest the new cell to a new
        # buffer, which then drives both and is a copy with room for the next new load
        set full ""
        set full_distance ""
        foreach copy [buffered_copies $net] {
            if {[llength [$copy getBTerms]]} continue
            foreach other [functional_loads $copy] {
                set distance [distance [center [$other getInst]] $spot]
                if {$full_distance eq "" || $distance < $full_distance} {
                    set full $copy
                    set moved $other
                    set full_distance $distance
                }
            }
        }
        if {$full eq ""} {
            error "[$iterm getName]: [$net getName] has no copy to join"
        }
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $patch(fanout_buffer)] "eco_edge_hold_fanout_[incr fanout_buffers]"]
        set best [odb::dbNet_create [block] "eco_edge_hold_fanout_[set fanout_buffers]_net"]
        [$buffer findITerm X] connect $best
        connect $moved $best
        [$buffer findITerm A] connect $full
        touch $full
        set other_spot [center [$moved getInst]]
        set estimate($buffer) [list [expr {([lindex $other_spot 0] + [lindex $spot 0]) / 2}] [expr {([lindex $other_spot 1] + [lindex $spot 1]) / 2}]]
        lappend new_cells $buffer
        puts "patch: [$full getName] is full, its load [$moved getName] and the new loads go through [$buffer getName]"
    }
    connect $iterm $best
}

# a new net over the fanout limit drives its loads through new buffers, each at the middle of
# its share of the loads
foreach name [dict keys $new_nets] {
    set net [dict get $new_nets $name]
    set loads [lsort -integer -index 1 [lmap iterm [functional_loads $net] {
        list $iterm [lindex [place_of [$iterm getInst]] 0]
    }]]
    set count [llength $loads]
    if {$count <= $patch(max_fanout)} continue
    set buffers 1
    while {$count - $patch(max_fanout) + $buffers > $buffers * $patch(max_fanout)} {
        incr buffers
    }
    set moved [expr {$count - $patch(max_fanout) + $buffers}]
    set share [expr {int(ceil(double($moved) / $buffers))}]
    for {set index 0} {$index < $buffers} {incr index} {
        set group [lrange $loads [expr {$index * $share}] [expr {min($moved, ($index + 1) * $share) - 1}]]
        set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $patch(fanout_buffer)] "eco_edge_hold_fanout_[incr fanout_buffers]"]
        set output [odb::dbNet_create [block] "eco_edge_hold_fanout_[set fanout_buffers]_net"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set xs {}
        set ys {}
        foreach load $group {
            set iterm [lindex $load 0]
            connect $iterm $output
            lappend xs [lindex [place_of [$iterm getInst]] 0]
            lappend ys [lindex [place_of [$iterm getInst]] 1]
        }
        set estimate($buffer) [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        lappend new_cells $buffer
        touch $net
        touch $output
    }
    puts "patch: [$net getName] drove $count loads, $moved moved to $buffers new buffers"
}

foreach inst $new_cells {
    lassign $estimate($inst) x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

global_connect
set handle [open $out/eco_touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    if {[[block] findNet $name] ne "NULL"} {
        puts $handle $name
    }
}
close $handle
set handle [open $out/eco_cells.txt w]
foreach inst $new_cells {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
    puts $handle "removed $name"
}
close $handle
puts "patch: [llength $new_cells] cells added, [llength $removed] removed, [dict size $touched] nets touched"

write_db $out/patch.odb
