source flow/scripts/common.tcl
source flow/scripts/macro_diodes.tcl

read_db $out/fill.odb
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_routing_adjustments

source flow/scripts/extract.tcl

proc arrival {pin} {
    set value [get_property [get_pins $pin] arrival_max_rise]
    return [expr {[string is double -strict $value] && abs($value) < 1e3 ? $value : ""}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc is_diode {inst} {
    global route
    return [expr {[[$inst getMaster] getName] eq $route(diode)}]
}

proc tree_loads {net} {
    return [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![is_diode [$iterm getInst]] ? $iterm : [continue]}
    }]
}

proc pin_distance {a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the clock gate, or the clock port, at the head of a tree buffer's own part of the tree
proc gate_above {inst} {
    global kit
    while {1} {
        set net [[$inst findITerm A] getNet]
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $kit(clock_gate)} {
            return [$inst getName]
        }
        if {![is_buffer $inst]} {
            return [$inst getName]
        }
    }
}

proc branch_registers {net} {
    global kit
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$inst getMaster] getName] eq $kit(clock_gate)} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$iterm getName]
            }
        }
    }
    return $registers
}

proc mean {values} {
    set values [lmap value $values { expr {$value eq "" ? [continue] : $value} }]
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

extract $out/fill.odb clock_eco_before.spef
set before [corner_slacks]
puts "clock eco: before, extracted: $before"
global_route -start_incremental
set touched [dict create]

# far tree loads
# the tree stage moves its buffers round the column and then its fine gates beside their first
# buffers, which can leave a gate far from the leaf that drives it: the gate of the frame
# writer's camera word registers hung 690 um from its leaf, 0.25 ns of wire on the routed tree,
# while another leaf of the same branch stood 290 um away. A load of a tree buffer farther than
# eco(clock_reach_um) moves to the nearest tree buffer below the same gate whose output arrives
# within eco(clock_tolerance_ns) of its own driver's, where that halves the distance and saves
# at least the reach, and the buffer is under the fanout limit. A move that saved only a third
# added a load to a busy buffer and made the root branch's latest register 0.05 ns later. A
# delay buffer takes no load, since its chain times a whole subtree. Diodes of the net within a
# quarter of the reach of the load go with it.
set buffers {}
foreach inst [[block] getInsts] {
    if {[is_buffer $inst] && [[[$inst findITerm X] getNet] getSigType] eq "CLOCK"} {
        lappend buffers [list $inst [gate_above $inst] [arrival [[$inst findITerm X] getName]]]
    }
}
set reach [dbu $eco(clock_reach_um)]
set load_moves 0
foreach entry $buffers {
    lassign $entry driver gate driver_arrival
    if {$driver_arrival eq ""} continue
    set net [[$driver findITerm X] getNet]
    set driver_pin [$driver findITerm X]
    foreach load [tree_loads $net] {
        if {[[[$load getInst] getMaster] isBlock]} continue
        set from [pin_distance $load $driver_pin]
        if {$from <= $reach || [llength [tree_loads $net]] < 2} continue
        set best ""
        set best_distance [expr {min($from - $reach, $from / 2)}]
        foreach other $buffers {
            lassign $other candidate candidate_gate candidate_arrival
            if {$candidate eq $driver || $candidate eq [$load getInst] || $candidate_gate ne $gate || $candidate_arrival eq ""} continue
            if {![string match clkbuf_* [$candidate getName]]} continue
            if {abs($candidate_arrival - $driver_arrival) > $eco(clock_tolerance_ns)} continue
            set candidate_net [[$candidate findITerm X] getNet]
            if {[llength [tree_loads $candidate_net]] >= $cts(max_fanout)} continue
            set to [pin_distance $load [$candidate findITerm X]]
            if {$to < $best_distance} {
                set best $candidate
                set best_distance $to
            }
        }
        if {$best eq ""} continue
        set target [[$best findITerm X] getNet]
        lassign [$load getAvgXY] found load_x load_y
        set diodes 0
        foreach iterm [$net getITerms] {
            if {![is_diode [$iterm getInst]]} continue
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $load_x) + abs($y - $load_y) <= $reach / 4} {
                $iterm disconnect
                $iterm connect $target
                incr diodes
            }
        }
        puts [format "clock eco: %s moves from %s (%.0f um) to %s (%.0f um), with %d diodes" [$load getName] \
            [$driver getName] [um $from] [$best getName] [um $best_distance] $diodes]
        $load disconnect
        $load connect $target
        dict set touched [$net getName] $net
        dict set touched [$target getName] $target
        incr load_moves
    }
}
# late coarse gates
# the tree builder pads the coarse gates behind delay buffers that two of them share, and the
# tree stage takes a buffer out only when no branch that shares it goes early. The memory gate
# of the grade's first routed layout sat behind two delay buffers shared with the filter gate,
# 0.28 ns after the mean of all clk registers. A coarse gate whose branch is later than that mean
# by more than eco(clock_mean_late_ns) and whose clock input hangs on a delay buffer moves up
# onto the buffer's input net, which leaves every other branch as it was.
set all_registers [lmap pin [get_pins -of_objects [all_registers -clock [get_clocks $design(core_clock)] -edge_triggered] \
    -filter "is_clock == 1"] { get_full_name $pin }]
set clk_mean [mean [lmap pin $all_registers { arrival $pin }]]
set gate_moves 0
foreach gate [[block] getInsts] {
    if {![string match $cts(coarse_gates) [$gate getName]] || [[$gate getMaster] getName] ne $kit(clock_gate)} continue
    set offset [expr {[mean [lmap pin [branch_registers [[$gate findITerm GCLK] getNet]] { arrival $pin }]] - $clk_mean}]
    puts [format "clock eco: %s %+.3f ns from the clk mean" [$gate getName] $offset]
    while {$offset > $eco(clock_mean_late_ns)} {
        set input [$gate findITerm CLK]
        set net [$input getNet]
        set delay [[driver_of $net] getInst]
        if {![string match delaybuf_* [$delay getName]]} break
        set upper [[$delay findITerm A] getNet]
        if {[llength [tree_loads $upper]] >= $cts(max_fanout)} break
        set saved [expr {[arrival [[$delay findITerm X] getName]] - [arrival [[$delay findITerm A] getName]]}]
        $input disconnect
        $input connect $upper
        dict set touched [$net getName] $net
        dict set touched [$upper getName] $upper
        set offset [expr {$offset - $saved}]
        incr gate_moves
        puts [format "clock eco: %s moves above %s, about %+.3f ns now" [$gate getName] [$delay getName] $offset]
    }
}

# deep register trees
# the tree stage puts the registers that hang on a coarse gate beside its fine gates behind a
# delay chain as deep as the fine gates' trees, on its own wire model. On the routed tree the
# rotator's registers behind the array gate's chain arrived 2.11 ns after the gate, against the
# closure plan's 2.0 ns. While the latest register of a coarse gate's branch arrives more than
# eco(clock_below_ns) after the gate's clock input, the delay buffer nearest the gate on its path
# goes, up to eco(clock_chain_trims) for each gate. The arrivals here are late ones, with the
# 5% derate, while the plan's limit is on arrivals without it. Each buffer on such a chain drives only the
# next, so only that register tree moves.
set chain_trims 0
foreach gate [[block] getInsts] {
    if {![string match $cts(coarse_gates) [$gate getName]] || [[$gate getMaster] getName] ne $kit(clock_gate)} continue
    set gate_arrival [arrival [[$gate findITerm CLK] getName]]
    set latest ""
    foreach pin [branch_registers [[$gate findITerm GCLK] getNet]] {
        set value [arrival $pin]
        if {$value ne "" && ($latest eq "" || $value > [lindex $latest 1])} {
            set latest [list $pin $value]
        }
    }
    lassign $latest pin value
    set below [expr {$value - $gate_arrival}]
    set trims 0
    while {$below > $eco(clock_below_ns) && $trims < $eco(clock_chain_trims)} {
        set chain {}
        set net [[[block] findITerm $pin] getNet]
        while {1} {
            set inst [[driver_of $net] getInst]
            if {$inst eq $gate || ![is_buffer $inst]} break
            if {[string match delaybuf_* [$inst getName]]} {
                lappend chain $inst
            }
            set net [[$inst findITerm A] getNet]
        }
        if {![llength $chain]} break
        set delay [lindex $chain end]
        set input [[$delay findITerm A] getNet]
        set output [[$delay findITerm X] getNet]
        if {[llength [tree_loads $output]] != 1} break
        set saved [expr {[arrival [[$delay findITerm X] getName]] - [arrival [[$delay findITerm A] getName]]}]
        set load [lindex [tree_loads $output] 0]
        set name [$delay getName]
        $load disconnect
        $load connect $input
        [$delay findITerm A] disconnect
        [$delay findITerm X] disconnect
        dict unset touched [$output getName]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        dict set touched [$input getName] $input
        set below [expr {$below - $saved}]
        incr trims
        incr chain_trims
        puts [format "clock eco: %s loses %s above %s, about %.3f ns below the gate now" [$gate getName] \
            $name $pin $below]
    }
}

# far subtrees
# with no delay buffer left to take out, the latest register can still be too deep below its
# coarse gate where its subtree lies far from the gate. In release 2.1's first layout of release
# 1.1 the frame writer's word registers in the west strip arrived 2.03 ns after the memory gate
# (the closure plan allows 2.0 ns): gate buffer, a first tree buffer that drives three subtrees
# across the core, a second 820 um away, and a fine gate 660 um from that. While the latest
# register of a coarse gate's branch arrives more than eco(clock_below_ns) after the gate, the
# tree buffer on its path two levels below the gate's first buffer moves up onto that buffer's
# net, up to eco(clock_level_skips) times for each gate. The subtree below it arrives earlier by
# one buffer stage, and the ECO stage repairs the hold that this costs.
proc latest_below {gate} {
    set gate_arrival [arrival [[$gate findITerm CLK] getName]]
    set latest ""
    foreach pin [branch_registers [[$gate findITerm GCLK] getNet]] {
        set value [arrival $pin]
        if {$value ne "" && ($latest eq "" || $value > [lindex $latest 1])} {
            set latest [list $pin $value]
        }
    }
    lassign $latest pin value
    return [list $pin [expr {$value - $gate_arrival}]]
}

proc skip_level {gate pin below} {
    global kit cts touched

    # the tree buffers from the gate down to the register, fine gates passed through
    set path {}
    set net [[[block] findITerm $pin] getNet]
    while {1} {
        set inst [[driver_of $net] getInst]
        if {$inst eq $gate} break
        if {[is_buffer $inst]} {
            set path [linsert $path 0 $inst]
            set net [[$inst findITerm A] getNet]
        } elseif {[[$inst getMaster] getName] eq $kit(clock_gate)} {
            set path [linsert $path 0 fine]
            set net [[$inst findITerm CLK] getNet]
        } else {
            return 0
        }
    }
    lassign $path first second third
    if {[llength $path] < 3 || "fine" in [list $first $second $third]} {
        return 0
    }
    set upper [[$first findITerm X] getNet]
    if {[llength [tree_loads $upper]] >= $cts(max_fanout)} {
        return 0
    }
    set saved [expr {[arrival [[$second findITerm X] getName]] - [arrival [[$first findITerm X] getName]]}]
    set input [$third findITerm A]
    set lower [$input getNet]
    set second_name [$second getName]
    $input disconnect
    $input connect $upper
    dict set touched [$upper getName] $upper
    puts [format "clock eco: %s moves from %s onto %s above %s, about %.3f ns below the gate now" [$third getName] \
        $second_name [$first getName] $pin [expr {$below - $saved}]]

    # a tree buffer left without a load goes, with the diodes of its net, since an output
    # that drives nothing stops the stage
    if {[llength [tree_loads $lower]]} {
        dict set touched [$lower getName] $lower
        return 1
    }
    foreach iterm [$lower getITerms] {
        if {[is_diode [$iterm getInst]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    [$second findITerm A] disconnect
    [$second findITerm X] disconnect
    dict unset touched [$lower getName]
    odb::dbInst_destroy $second
    odb::dbNet_destroy $lower
    puts "clock eco: $second_name drives nothing now and goes"
    return 1
}

proc coarse_gates {} {
    global cts kit
    return [lmap gate [[block] getInsts] {
        expr {[string match $cts(coarse_gates) [$gate getName]] && [[$gate getMaster] getName] eq $kit(clock_gate) ? $gate : [continue]}
    }]
}

# the edited nets lose their wires and are routed again
proc route_touched {name} {
    global touched grt out
    dict for {net_name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion -congestion_iterations $grt(congestion_iterations) \
        -congestion_report_file $out/reports/${name}_congestion.rpt
    return [route_detailed ${name}_drc]
}

# one skip a gate in each round, then the route and extraction show where the branch stands:
# after a move the session times the moved subtree's new net without its wire, and the first
# round's second skip on release 1.1's memory branch was judged done at 1.940 ns that the
# extraction then put at 2.07 ns, both with the derate. Rounds end when every coarse gate is
# within eco(clock_below_ns), its skips are used up, or eco(clock_rounds) have run.
set level_skips 0
set skips [dict create]
set round 1
set routed_nets 0
while {1} {
    set moved 0
    foreach gate [coarse_gates] {
        set name [$gate getName]
        if {[dict exists $skips $name] && [dict get $skips $name] >= $eco(clock_level_skips)} continue
        lassign [latest_below $gate] pin below
        if {$below <= $eco(clock_below_ns)} continue
        if {![skip_level $gate $pin $below]} continue
        dict incr skips $name
        incr level_skips
        incr moved
    }
    if {$round == 1} {
        puts "clock eco: $load_moves load moves, $gate_moves gate moves, $chain_trims chain buffers removed, $level_skips level skips, [dict size $touched] nets to route"
    } elseif {!$moved} {
        break
    } else {
        puts "clock eco: round $round, $moved level skips, [dict size $touched] nets to route"
    }
    incr routed_nets [dict size $touched]
    set markers [route_touched [expr {$round == 1 ? "clock_eco" : "clock_eco_$round"}]]
    puts "clock eco: detailed route, $markers markers"
    check_placement -verbose
    global_connect
    check_loads clock_eco
    check_macro_diodes clock_eco
    write_db $out/clock_eco.odb
    extract $out/clock_eco.odb [expr {$round == 1 ? "clock_eco_after.spef" : "clock_eco_after_$round.spef"}]
    foreach gate [coarse_gates] {
        lassign [latest_below $gate] pin below
        puts [format "clock eco: round %d, %s latest %.3f ns below the gate at %s" $round [$gate getName] $below $pin]
    }
    if {!$moved || $round >= $eco(clock_rounds)} break
    incr round
    global_route -start_incremental
    set touched [dict create]
}

set after [corner_slacks]
puts "clock eco: after, extracted: $after"
set clk_mean [mean [lmap pin $all_registers { arrival $pin }]]
foreach gate [coarse_gates] {
    set arrivals [lmap pin [branch_registers [[$gate findITerm GCLK] getNet]] { arrival $pin }]
    puts [format "clock eco: %s mean %+.3f ns from the clk mean, latest %.3f ns" [$gate getName] \
        [expr {[mean $arrivals] - $clk_mean}] [tcl::mathfunc::max {*}[lmap value $arrivals { expr {$value eq "" ? [continue] : $value} }]]]
}
write_summary clock_eco [list load_moves $load_moves gate_moves $gate_moves chain_trims $chain_trims level_skips $level_skips rounds $round routed_nets $routed_nets \
    drc_markers $markers before [join $before ,]]
