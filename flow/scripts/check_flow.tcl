source flow/scripts/common.tcl

set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/place.odb"}]
set started [expr {[info exists ::env(CHECK_FLOORPLAN_DB)] ? $::env(CHECK_FLOORPLAN_DB) : "$out/floorplan.odb"}]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "pass $message"
}

proc within {value low high} {
    return [expr {$value >= $low && $value <= $high}]
}

read_db $placed
read_libraries

# settings
if {$floorplan(utilization) != 0.46 || $floorplan(aspect_ratio) != 1.4} {
    fail "floorplan settings: utilization $floorplan(utilization), aspect ratio $floorplan(aspect_ratio)"
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {[[$tech findLayer $place(max_routing_layer)] getRoutingLevel] != $top_level
    || [[$tech findLayer $place(min_routing_layer)] getRoutingLevel] < 1} {
    fail "signal routing layers $place(min_routing_layer) to $place(max_routing_layer), Metal1 to Metal5 expected"
} else {
    pass "signal routing layers $place(min_routing_layer) to $place(max_routing_layer)"
}

# outline and utilization
set core [[block] getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
if {![within $aspect 1.38 1.42]} {
    fail [format "core aspect ratio %.3f" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $started
set start_block [[$start_db getChip] getBlock]
set start_cells 0.0
set start_macros 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set start_macros [expr {$start_macros + $area}]
    } elseif {[$master isCore]} {
        set start_cells [expr {$start_cells + $area}]
    }
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100 * $start_cells / ([um [$start_core dx]] * [um [$start_core dy]] - $start_macros)}]
if {[$start_core dx] != [$core dx] || [$start_core dy] != [$core dy]} {
    fail "the placed core differs from the floorplan's"
}
# a design that keeps an outline sized for other cells (CHECK_START_BAND=none) records its
# starting utilization and is held to the placement density instead
set start_band [expr {[info exists ::env(CHECK_START_BAND)] ? $::env(CHECK_START_BAND) : "44.0 48.0"}]
lassign [cell_utilization] cell_area utilization
if {$start_band eq "none"} {
    pass [format "starting utilization %.2f%%, recorded" $start_utilization]
    if {100 * $utilization > 100 * $place(density)} {
        fail [format "placed utilization %.2f%%, at most %.0f%% expected" [expr {100 * $utilization}] [expr {100 * $place(density)}]]
    }
} elseif {![within $start_utilization {*}$start_band]} {
    fail [format "starting utilization %.2f%%, %s to %s expected" $start_utilization {*}$start_band]
} else {
    pass [format "starting utilization %.2f%%" $start_utilization]
}
puts [format "info placed utilization %.2f%% (%.0f um2 of cells)" [expr {100 * $utilization}] $cell_area]

# macros
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set placed_macros [macros]
if {[llength $placed_macros] != 7} {
    fail "[llength $placed_macros] macros, 7 expected"
}
foreach macro $placed_macros {
    set name [$macro getName]
    set box [$macro getBBox]
    lassign [$macro getOrigin] x y
    if {$x % 5 || $y % 5} {
        fail "$name is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$macro getPlacementStatus])"
    }
    if {[$box xMin] < [lindex $core_box 0] || [$box yMin] < [lindex $core_box 1]
        || [$box xMax] > [lindex $core_box 2] || [$box yMax] > [lindex $core_box 3]} {
        fail "$name leaves the core"
    }
    foreach other $placed_macros {
        if {$other eq $macro} continue
        set other_box [$other getBBox]
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax]
            && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "$name overlaps [$other getName]"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    pass "placement is legal"
}

# facing pairs: each R0 macro has an MX partner below it across one channel
set arrangement [odb::dbStringProperty_find [block] macro_arrangement]
set arrangement [expr {$arrangement eq "NULL" ? "" : [$arrangement getValue]}]
set pairs 0
foreach upper $placed_macros {
    if {[[$upper getMaster] getName] eq $floorplan(score_macro)} continue
    if {[$upper getOrient] ne "R0"} continue
    foreach lower $placed_macros {
        if {[$lower getOrient] ne "MX" || [$lower getMaster] ne [$upper getMaster]} continue
        if {[[$lower getBBox] xMin] != [[$upper getBBox] xMin]} continue
        set channel [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        set width [expr {[[$upper getMaster] getName] eq $floorplan(reference_macro) ? $floorplan(reference_channel) : $floorplan(channel)}]
        if {[within $channel $width [expr {$width + 3.78}]]} {
            incr pairs
            pass [format "pair %s over %s, channel %.2f um" [$upper getName] [$lower getName] $channel]
        }
    }
}
if {$pairs != 3} {
    fail "$pairs facing pairs with their channel width, 3 expected"
}
foreach macro $placed_macros {
    if {[[$macro getMaster] getName] ne $floorplan(score_macro)} continue
    set box [$macro getBBox]
    set east [um [expr {[lindex $core_box 2] - [$box xMax]}]]
    switch $arrangement {
        column {
            set corner [um [expr {[$box yMin] - [lindex $core_box 1]}]]
            set orientation MX
        }
        fallback {
            set corner [um [expr {[lindex $core_box 3] - [$box yMax]}]]
            set orientation R0
        }
        default {
            fail "macro arrangement '$arrangement' is not recorded"
            continue
        }
    }
    if {[$macro getOrient] ne $orientation || $east > 2 * $floorplan(edge_gap) || $corner > 2 * $floorplan(edge_gap)} {
        fail "[$macro getName] is [$macro getOrient] at [um [$box xMin]] [um [$box yMin]], not in its corner as $orientation"
    } else {
        pass "[$macro getName] $orientation in its corner ($arrangement arrangement)"
    }
}

# keep-outs on the edges without pins
set halo [dbu $floorplan(halo)]
foreach macro $placed_macros {
    set box [$macro getBBox]
    set pin_edge [expr {[$macro getOrient] eq "MX" ? "top" : "bottom"}]
    set covered [dict create left 0 right 0 top 0 bottom 0]
    foreach blockage [[block] getBlockages] {
        if {[$blockage getInstance] ne $macro} continue
        set strip [$blockage getBBox]
        if {[$strip xMax] == [$box xMin] && [$strip getDX] >= $halo} { dict set covered left 1 }
        if {[$strip xMin] == [$box xMax] && [$strip getDX] >= $halo} { dict set covered right 1 }
        if {[$strip yMin] == [$box yMax] && [$strip getDY] >= $halo} { dict set covered top 1 }
        if {[$strip yMax] == [$box yMin] && [$strip getDY] >= $halo} { dict set covered bottom 1 }
    }
    foreach edge {left right top bottom} {
        if {$edge ne $pin_edge && ![dict get $covered $edge]} {
            fail "[$macro getName] has no keep-out on its $edge edge"
        }
        if {$edge eq $pin_edge && [dict get $covered $edge]} {
            fail "[$macro getName] has a keep-out on its pin edge"
        }
    }
}

# pin sides
set die [[block] getDieArea]
set sides {
    west {cam_*}
    east {mir_* sts_*}
    north {ring_*}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set expected $side
            }
        }
    }
    set box [$bterm getBBox]
    set layer ""
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
        }
    }
    set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east"
        : [$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "inside"}]
    if {$expected eq "" || $actual ne $expected} {
        fail "port $name is on the $actual edge, $expected expected"
    }
    if {$layer eq "" || [[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fail "port $name is on layer '$layer'"
    }
}

# supplies: block pins on TopMetal1, nothing on TopMetal2, every cell connected
foreach net {VDD VSS} {
    set supply [[block] findNet $net]
    set pin_layers {}
    foreach bterm [$supply getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach pin_box [$bpin getBoxes] {
                lappend pin_layers [[$pin_box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} {
        fail "$net pins are on [lsort -unique $pin_layers]"
    }
    foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                fail "$net has a wire on TopMetal2"
                break
            }
        }
    }
}
set unconnected 0
foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    fail "$unconnected supply pins are unconnected"
} else {
    pass "every supply pin is connected"
}

# scan chains, traced through the netlist from scan_in to scan_out

# the port behind a net, through the buffers that repair added
proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set scan_flops [dict create]
foreach inst [[block] getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL"} {
        dict set scan_flops [$inst getName] [$property getValue]
        if {[source_port [[$inst findITerm $scan(enable_pin)] getNet]] ne $design(scan_enable)} {
            fail "[$inst getName] has its scan enable off $design(scan_enable)"
        }
    }
    if {[[$inst getMaster] getName] eq $kit(clock_gate)} {
        if {[source_port [[$inst findITerm $synth(clock_gate_test_pin)] getNet]] ne $design(scan_enable)} {
            fail "clock gate [$inst getName] has its test enable off $design(scan_enable)"
        }
    }
}

# the next scan flop or scan output behind a net, through repair buffers
proc scan_successor {net} {
    global scan
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq $scan(data_pin)} {
                lappend found [list flop $inst]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set on_chain [dict create]
set lengths {}
for {set index 0} {$index <= $scan(core_chains)} {incr index} {
    set domain [expr {$index == $scan(ring_chain) ? $design(ring_clock) : $design(core_clock)}]
    set bterm [[block] findBTerm "scan_in\[$index\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set length 0
    set previous ""
    set ended 0
    while {$net ne "NULL" && !$ended} {
        set next [scan_successor $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] + [llength $ports] != 1} {
            fail "scan chain $index forks or stops after $length flip-flops ($next)"
            break
        }
        if {[llength $ports]} {
            set port [lindex $ports 0 1]
            if {$port ne "scan_out\[$index\]"} {
                fail "scan chain $index ends at $port"
            }
            if {$previous ne "" && [string match $scan(sync_first_stage) [$previous getName]]} {
                fail "scan chain $index ends on synchronizer stage [$previous getName]"
            }
            set ended 1
            break
        }
        set flop [lindex $flops 0 1]
        set name [$flop getName]
        if {$previous ne "" && [string match $scan(sync_first_stage) [$previous getName]]
            && $name ne [string map {stage1 stage2} [$previous getName]]} {
            fail "synchronizer stage [$previous getName] feeds $name on chain $index"
        }
        if {[dict exists $on_chain $name]} {
            fail "$name is on chains [dict get $on_chain $name] and $index"
            break
        }
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne $domain} {
            fail "$name on chain $index is not a $domain scan flip-flop"
        }
        dict set on_chain $name $index
        incr length
        set previous $flop
        set net [[$flop findITerm Q] getNet]
    }
    if {!$ended} {
        fail "scan chain $index does not reach scan_out\[$index\]"
    }
    lappend lengths $length
}
set core_lengths [lrange $lengths 0 $scan(core_chains)-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 2} {
    fail "core chains are unbalanced: $core_lengths"
}
if {[dict size $on_chain] != [dict size $scan_flops]} {
    fail "[expr {[dict size $scan_flops] - [dict size $on_chain]}] scan flip-flops are on no chain"
}
if {![llength $failures]} {
    pass "[llength $lengths] scan chains, lengths $lengths"
}

# channel mouths, from the global route of the placement
set congestion [expr {[info exists ::env(CHECK_CONGESTION)] ? $::env(CHECK_CONGESTION) : "$out/reports/congestion.txt"}]
set mouths 0
set crowded 0
if {[catch {open $congestion} handle]} {
    fail "no congestion report $congestion"
} else {
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+) (west|east)\s+[\d.]+\s+[\d.]+\s+(\d+)$} $line -> pair side overflow]} {
            incr mouths
            if {$overflow} {
                fail "$overflow global-route overflow markers at the $side mouth of $pair"
                incr crowded
            }
        }
    }
    close $handle
    if {$mouths != 6} {
        fail "$mouths channel mouths in $congestion, 6 expected"
    } elseif {!$crowded} {
        pass "no global-route overflow at the $mouths channel mouths"
    }
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] failures"
    exit 1
}
puts "CHECK PASS"
