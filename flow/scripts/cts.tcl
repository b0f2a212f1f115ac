source flow/scripts/common.tcl

read_db $out/place.odb
read_corners
read_constraints
set_wire_parasitics
set_dont_use_cells
set_max_transition $place(max_slew_ns) [current_design]

# clock root
# the coarse gates and the ungated branch start together at the point that minimizes the
# longest Manhattan distance to every sink of clk, found in coordinates turned by 45 degrees
set sinks [lmap pin [get_pins -of_objects [all_registers -clock [get_clocks $design(core_clock)] -edge_triggered] \
    -filter "is_clock == 1"] { get_full_name $pin }]
set points {}
foreach pin [get_pins $sinks] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend points [list $x $y]
}
foreach macro [macros] {
    lassign [[$macro findITerm $cts(macro_clock_pin)] getAvgXY] found x y
    lappend points [list $x $y]
}
set sums [lmap point $points { expr {[lindex $point 0] + [lindex $point 1]} }]
set differences [lmap point $points { expr {[lindex $point 0] - [lindex $point 1]} }]
set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
set core [[block] getCoreArea]
set row [dbu $cts(row_height)]
set root_x [expr {($sum + $difference) / 2}]
set root_y [expr {[$core yMin] + round(double(($sum - $difference) / 2 - [$core yMin]) / $row) * $row}]
puts [format "clock root at %.1f %.1f from %d sinks" [um $root_x] [um $root_y] [llength $points]]

# insert_buffer appends a number to the names that it is given
proc inserted {name} {
    foreach inst [[block] getInsts] {
        if {[regexp "^[string map {. \\.} $name]\[0-9\]*\$" [$inst getName]]} {
            return $inst
        }
    }
    error "no instance $name after insert_buffer"
}

# one buffer at the root drives the gates and the ungated branch's buffer
set port [[block] findBTerm $design(core_clock)]
insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets [[$port getNet] getName]] \
    -location [list [um $root_x] [um $root_y]] -buffer_name clock_root -net_name clock_trunk
set root [inserted clock_root]

# trunk from the port, a buffer every cts(trunk_spacing) along the straight line, inserted
# from the root end so that each new one goes between the port and the last
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set length [expr {abs($root_x - $port_x) + abs($root_y - $port_y)}]
set stages [expr {int(ceil($length / double([dbu $cts(trunk_spacing)])))}]
for {set stage [expr {$stages - 1}]} {$stage > 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set x [expr {round($port_x + $share * ($root_x - $port_x))}]
    set y [expr {round($port_y + $share * ($root_y - $port_y))}]
    insert_buffer -buffer_cell $cts(root_buffer) -net [get_nets [[$port getNet] getName]] \
        -location [list [um $x] [um $y]] -buffer_name clock_trunk_$stage -net_name clock_trunk
}
puts "clock trunk: [expr {$stages - 1}] buffers over [format %.0f [um $length]] um"

# coarse gates in the row below the root
set gates {}
foreach name [lsort [lmap inst [[block] getInsts] { $inst getName }]] {
    if {[string match $cts(coarse_gates) $name]} {
        lappend gates [[block] findInst $name]
    }
}
if {[llength $gates] != 4} {
    error "[llength $gates] coarse clock gates match $cts(coarse_gates), 4 expected"
}
set step [dbu $cts(gate_step)]
set x [expr {$root_x - 2 * $step}]
foreach gate $gates {
    $gate setLocation $x [expr {$root_y - $row}]
    $gate setPlacementStatus PLACED
    set x [expr {$x + $step}]
}

# the ungated registers get a gate of their own with its enable tied high, so that every
# branch leaves the root through the same two cells and follows them over the corners
set root_net [[$root findITerm X] getNet]
set ungated_net [odb::dbNet_create [block] clock_ungated]
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $gates [$iterm getInst]] < 0} {
        $iterm disconnect
        $iterm connect $ungated_net
    }
}
set always_on [odb::dbInst_create [block] [[ord::get_db] findMaster $kit(clock_gate)] clock_ungated_gate]
set tie [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $kit(tie_high) 0]] clock_ungated_tie]
set enable [odb::dbNet_create [block] clock_ungated_enable]
[$tie findITerm [lindex $kit(tie_high) 1]] connect $enable
[$always_on findITerm GATE] connect $enable
[$always_on findITerm $synth(clock_gate_test_pin)] connect $enable
[$always_on findITerm CLK] connect $root_net
[$always_on findITerm GCLK] connect $ungated_net
$always_on setLocation $x [expr {$root_y - $row}]
$always_on setPlacementStatus PLACED
$tie setLocation $x [expr {$root_y - 2 * $row}]
$tie setPlacementStatus PLACED

# each gate drives only a buffer in the row above it, so that its weak output sees a few
# microns of wire and the buffer drives its branch. Without the buffer every gate ended up
# in the middle of its branch once the tree was built, up to 900 um from the root. The
# buffers are marked as netlist logic, since the tree builder leaves alone a net that
# already has a buffer of its own making (CTS-0105).
foreach gate [concat $gates [list $always_on]] {
    set gated [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set name "[$gate getName]_buffer"
    insert_buffer -buffer_cell $cts(gate_buffer) -net [get_nets [$gated getName]] \
        -location [list [um $gate_x] [um [expr {$gate_y + 2 * $row}]]] \
        -buffer_name $name -net_name "[$gated getName]_trunk"
}
set root_cells $gates
foreach inst [[block] getInsts] {
    if {[string match clock_* [$inst getName]] || [string match $cts(coarse_gates)_buffer* [$inst getName]]} {
        $inst setSourceType NETLIST
        lappend root_cells $inst
    }
}

# the lanes' own registers without an enable hang on the array gate together with the
# rotator's registers at the channel mouths. A buffer of their own at their centre keeps the
# tree builder from stretching one tree over both groups, which left 0.4 ns of skew in it.
set array_net [[[inserted $cts(array_gate)_buffer] findITerm X] getNet]
set lane_pins {}
set xs {}
set ys {}
foreach iterm [$array_net getITerms] {
    if {[$iterm isInputSignal] && [string match $cts(lane_registers) [[$iterm getInst] getName]]
        && [[[$iterm getInst] getMaster] isSequential]} {
        lappend lane_pins [get_pins [$iterm getName]]
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
}
set x [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
set y [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]
insert_buffer -buffer_cell $cts(gate_buffer) -net [get_nets [$array_net getName]] -load_pins $lane_pins \
    -location [list [um $x] [um $y]] -buffer_name clock_lanes -net_name clock_lanes
[inserted clock_lanes] setSourceType NETLIST
puts "lane registers: [llength $lane_pins] on a buffer of their own"

# each gate's enable register, and any repair buffer after it, goes beside its gate
foreach gate $gates {
    lassign [$gate getLocation] gate_x gate_y
    set net [[$gate findITerm GATE] getNet]
    set y [expr {$gate_y - $row}]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        $driver setLocation $gate_x $y
        set y [expr {$y - $row}]
        puts "[$driver getName] beside [$gate getName]"
        if {[[$driver getMaster] isSequential] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
}
# fine gates
# each gate synthesis added below the coarse gates goes to the centre of its registers, so
# that it drives the first buffer of its tree over a few microns rather than from wherever
# the placer left it
set moved 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $kit(clock_gate) || [lsearch -exact $root_cells $inst] >= 0} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
    $inst setLocation $x $y
    incr moved
}
puts "fine gates: $moved moved to the centre of their registers"
detailed_placement

# and the root's cells stay there through the repairs below
foreach inst $root_cells {
    $inst setPlacementStatus LOCKED
    puts [format "%s at %.1f %.1f" [$inst getName] {*}[lmap value [$inst getLocation] { um $value }]]
}

# the tree builder would give the macros a tree of their own, clocked apart from their
# registers, so their clock pins are taken off for the build and put back afterwards
set macro_clocks {}
foreach macro [macros] {
    set iterm [$macro findITerm $cts(macro_clock_pin)]
    lappend macro_clocks $macro [$iterm getNet]
    $iterm disconnect
}

# no dummy loads, since the tree builder finds no master for its inverter with two corners
# loaded (CTS-0118), and no wider rules, which the global router later gives up one net at a
# time under congestion. The builder's obstruction handling merges the column's macros and
# blockages into one box (CTS-0201, 2 blockages) and so put the trees of the channels' registers
# outside the column, east of the mouths or in the strip. It is off, and the buffers left
# over the column are moved below.
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -repair_clock_nets -dont_use_dummy_load \
    -no_obstruction_aware -apply_ndr none {*}[expr {$cts(balance_levels) ? "-balance_levels" : ""}]

# the tree builder puts two levels of buffers between the root and the gates beside it, which
# every branch shares. They come out again, so that the root drives the gates directly.
set shared {}
set nets [list $root_net]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
            lappend shared [$inst getName]
            lappend nets [[$inst findITerm X] getNet]
        }
    }
}
puts "shared buffers at the root: [llength $shared] removed"
if {[llength $shared]} {
    remove_buffers {*}$shared
}

# buffers over the column
# the tree builder places some buffers of the channel registers' trees over the macros or in
# the gaps between pairs (trial C of runs/mouth_blockage.rst, 1.9 ns at global route on one fine
# gate's clock)
set column_moves [off_column [lmap inst [[block] getInsts] {
    expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}
}] 0]
puts "buffers over the column: $column_moves moves"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc clock_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# tree buffers round the column
# the tree builder sees no column and puts the upper levels of a tree at the centre of their
# loads, often in one channel with loads in another, so that the wire leaves by one mouth and
# comes back by the next (clkbuf_0_memory_clk drove 0.34 pF across three channels, routed tree
# of 3dee76c). Each tree buffer with pins in more than one part of the column moves, from the
# gates down, to the point of least wire round the column: on one of its pins, or just outside
# an end of the column in line with one. Buffers clear of the column stay where the builder
# balanced them.
set column_spans [channels]
lassign [column_box] column_west column_south column_east column_north
set west_edge [expr {$column_west - [dbu $floorplan(halo)]}]
set east_edge [expr {$column_east + [dbu [expr {max($floorplan(halo), $floorplan(mouth_depth))}]]}]
set crossings [concat [lmap span $column_spans { expr {([lindex $span 0] + [lindex $span 1]) / 2} }] \
    [list [expr {$column_south - [dbu $floorplan(halo)]}] [expr {$column_north + [dbu $floorplan(halo)]}]]]

# a wire from one side of the column to the other runs through a channel or round an end
proc outside_length {ax ay bx by} {
    global west_edge east_edge crossings column_south column_north
    set a_west [expr {$ax <= $west_edge && $ay >= $column_south && $ay < $column_north}]
    set b_west [expr {$bx <= $west_edge && $by >= $column_south && $by < $column_north}]
    set a_east [expr {$ax >= $east_edge && $ay >= $column_south && $ay < $column_north}]
    set b_east [expr {$bx >= $east_edge && $by >= $column_south && $by < $column_north}]
    if {!(($a_west && $b_east) || ($a_east && $b_west))} {
        return [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    return [expr {abs($ax - $bx) + [tcl::mathfunc::min {*}[lmap y $crossings { expr {abs($ay - $y) + abs($by - $y)} }]]}]
}

proc wire_length {ax ay bx by} {
    global west_edge east_edge
    set a [column_region $ax $ay]
    set b [column_region $bx $by]
    if {[llength $a] == 2 && $a eq $b} {
        return [expr {abs($ax - $bx) + abs($ay - $by)}]
    }
    set ends {}
    foreach {x region} [list $ax $a $bx $b] {
        lappend ends [expr {[llength $region] == 2 ? [list $west_edge [expr {abs($x - $west_edge)}] $east_edge [expr {abs($x - $east_edge)}]] : [list $x 0]}]
    }
    set best ""
    foreach {a_x a_cost} [lindex $ends 0] {
        foreach {b_x b_cost} [lindex $ends 1] {
            set length [expr {$a_cost + $b_cost + [outside_length $a_x $ay $b_x $by]}]
            if {$best eq "" || $length < $best} {
                set best $length
            }
        }
    }
    return $best
}

proc tree_wire {inst x y} {
    set length 0
    foreach name {A X} {
        foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
            if {[$iterm getInst] eq $inst} continue
            if {$name eq "A" && ![$iterm isOutputSignal]} continue
            lassign [$iterm getAvgXY] found other_x other_y
            set length [expr {$length + [wire_length $x $y $other_x $other_y]}]
        }
    }
    return $length
}

set order {}
set nets [list $root_net]
set seen [dict create]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            if {[string match clkbuf_* [$inst getName]]} {
                lappend order $inst
            }
            lappend nets [[$inst findITerm X] getNet]
        } elseif {$master eq $kit(clock_gate)} {
            lappend nets [[$inst findITerm GCLK] getNet]
        }
    }
}
set moved 0
set saved 0
foreach inst $order {
    lassign [$inst getLocation] x y
    set here [tree_wire $inst $x $y]
    set width [[$inst getMaster] getWidth]
    set candidates {}
    set regions [list [column_region $x $y]]
    foreach name {A X} {
        foreach iterm [[[$inst findITerm $name] getNet] getITerms] {
            if {[$iterm getInst] eq $inst || ($name eq "A" && ![$iterm isOutputSignal])} continue
            lassign [$iterm getAvgXY] found other_x other_y
            lappend regions [column_region $other_x $other_y]
            if {[column_region $other_x $other_y] ne "column"} {
                lappend candidates [list $other_x $other_y]
            }
            if {$other_y >= $column_south && $other_y < $column_north} {
                lappend candidates [list [expr {$west_edge - $width}] $other_y] [list $east_edge $other_y]
            }
        }
    }
    if {[llength [lsort -unique $regions]] == 1} continue
    set best [list $here $x $y]
    foreach point $candidates {
        lassign $point other_x other_y
        set length [tree_wire $inst $other_x $other_y]
        if {$length < [lindex $best 0]} {
            set best [list $length $other_x $other_y]
        }
    }
    lassign $best length best_x best_y
    if {$length < 0.9 * $here && $here - $length > [dbu 50.0]} {
        $inst setLocation $best_x $best_y
        incr moved
        set saved [expr {$saved + $here - $length}]
        puts [format "%s: %.0f um of wire from %.0f %.0f, %.0f um from %.0f %.0f" [$inst getName] \
            [um $here] [um $x] [um $y] [um $length] [um $best_x] [um $best_y]]
    }
}
puts [format "tree buffers round the column: %d of %d moved, %.0f um of wire saved" $moved [llength $order] [um $saved]]

# a tree buffer in a channel that drives only buffers, fed from outside the column and with no load
# on its driver's side, stands just outside the channel's end towards its driver. Its driver's net then stays out of the
# channel, and it drives the channel's wire alone (the latest register of trial S, 0.19 ns of wire
# and 0.40 ns of slew at the far end of a net shared with two other branches).
set mouths 0
foreach inst $order {
    lassign [$inst getLocation] x y
    if {[llength [column_region $x $y]] != 2} continue
    lassign [[net_driver [[$inst findITerm A] getNet]] getAvgXY] found driver_x driver_y
    set side [column_region $driver_x $driver_y]
    if {$side ni {west east}} continue
    set spans {}
    set near 0
    set ys {}
    foreach iterm [clock_loads [[$inst findITerm X] getNet]] {
        lassign [$iterm getAvgXY] found load_x load_y
        if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set near 1
        }
        set region [column_region $load_x $load_y]
        if {[llength $region] == 2} {
            lappend spans $region
            lappend ys $load_y
        } elseif {$region eq $side} {
            set near 1
        }
    }
    if {$near || [llength [lsort -unique $spans]] != 1} continue
    lassign [lindex $spans 0] low high
    set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
    set y [expr {min(max($y, $low), $high - $row)}]
    set x [expr {$side eq "east" ? $east_edge : $west_edge - [[$inst getMaster] getWidth]}]
    $inst setLocation $x $y
    incr mouths
    puts [format "%s: at the %s end of the channel at %.0f" [$inst getName] $side [um $low]]
}
puts "tree buffers at channel ends: $mouths"

# a fine gate drives its tree's first buffer beside it, since its own output is weak (a
# reference write-data gate 230 um from its buffer gave 0.52 ns of slew on the routed tree of
# 3dee76c)
set moved 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ne $kit(clock_gate) || [lsearch -exact $root_cells $inst] >= 0} continue
    set loads [clock_loads [[$inst findITerm GCLK] getNet]]
    if {[llength $loads] != 1} continue
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
    incr moved
}
puts "fine gates: $moved moved beside their first buffer"

# SRAM clocks
# the macro clock pins go back on their own branch at its coarse gate, through a buffer of
# their own beside the gate's buffer, so that their wires do not load the register tree, and
# one buffer at the mouth of each channel for its two facing pins. A pin then leads the branch's
# registers, and with them every register that drives its inputs, by about the depth of the
# register tree, which covers the macro's input hold and adds to its read time. Pins of one
# channel lie within twice its width of each other.
set report [open $out/reports/cts_macros.txt w]
set groups {}
foreach {macro branch} $macro_clocks {
    set pin [$macro findITerm $cts(macro_clock_pin)]
    lassign [$pin getAvgXY] found x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_branch group_y members
        if {$group_branch eq [$branch getName] && abs($group_y - $y) <= 2 * [dbu $floorplan(reference_channel)]} {
            lset groups $index [list $group_branch $group_y [concat $members [list $macro]]]
            set placed 1
        }
    }
    if {!$placed} {
        lappend groups [list [$branch getName] $y [list $macro]]
    }
}
set index 0
set macro_nets [dict create]
foreach group $groups {
    lassign $group branch group_y members
    if {![dict exists $macro_nets $branch]} {
        set gate_buffer [[net_driver [[block] findNet $branch]] getInst]
        set gated [[$gate_buffer findITerm A] getNet]
        set pins {}
        foreach {macro macro_branch} $macro_clocks {
            if {[$macro_branch getName] eq $branch} {
                [$macro findITerm $cts(macro_clock_pin)] connect $gated
                lappend pins [get_pins "[$macro getName]/$cts(macro_clock_pin)"]
            }
        }
        lassign [$gate_buffer getLocation] x y
        set name "[$gate_buffer getName]_macros"
        insert_buffer -buffer_cell $cts(gate_buffer) -net [get_nets [$gated getName]] -load_pins $pins \
            -location [list [um [expr {$x + [dbu $cts(gate_step)] / 2}]] [um $y]] -buffer_name $name \
            -net_name "${branch}_macros"
        dict set macro_nets $branch [[[inserted $name] findITerm X] getNet]
    }
    set macro_net [dict get $macro_nets $branch]
    set pins {}
    set xs {}
    set ys {}
    foreach macro $members {
        set pin [$macro findITerm $cts(macro_clock_pin)]
        lappend pins [get_pins "[$macro getName]/$cts(macro_clock_pin)"]
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys [expr {[$macro getOrient] eq "MX" ? $y + [dbu $cts(macro_buffer_offset)] : $y - [dbu $cts(macro_buffer_offset)]}]
    }
    set x [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]

    # a channel's buffer stands just east of its mouth, since nothing but Metal5 crosses the
    # column and the wire from the root reaches the channels only along the mouths
    if {[lsearch -exact [column] [lindex $members 0]] >= 0} {
        lassign [column_box] column_west column_south column_east column_north
        set x [expr {$column_east + [dbu [expr {max($floorplan(halo), $floorplan(mouth_depth))}]]}]
    }
    set name "macro_clock_$index"
    insert_buffer -buffer_cell $cts(macro_buffer) -net [get_nets [$macro_net getName]] -load_pins $pins \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"
    puts $report [format "%s: %s on %s" [join [lmap macro $members { $macro getName }] ", "] $name $branch]
    incr index
}
close $report
puts [exec cat $out/reports/cts_macros.txt]

# far sinks
# where registers are sparse, the tree builder's clusters join registers up to 2.2 mm apart on
# one leaf (0.53 pF and 0.50 ns of slew at 57827f8). A sink farther than cts(leaf_reach) from its
# leaf buffer moves to the nearest leaf buffer of the same tree that is nearer and under the
# fanout limit.
# The leaves of one tree are at one depth, so the sink keeps its arrival within the tree's skew.
proc distance {iterm inst} {
    lassign [$iterm getAvgXY] found x y
    set box [$inst getBBox]
    return [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
}

set leaves [dict create]
foreach net [[block] getNets] {
    if {[regexp {^clknet_\d+_\d+__leaf_(.+)$} [$net getName] -> tree]} {
        dict lappend leaves $tree $net
    }
}
set reach [dbu $cts(leaf_reach)]
set moved_sinks 0
set stranded [dict create]
dict for {tree nets} $leaves {
    foreach net $nets {
        set driver [[net_driver $net] getInst]
        foreach iterm [clock_loads $net] {
            set from [distance $iterm $driver]
            if {$from <= $reach || [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
            set best ""
            set best_distance $from
            foreach other $nets {
                if {$other eq $net || [llength [clock_loads $other]] >= $cts(max_fanout)} continue
                set to [distance $iterm [[net_driver $other] getInst]]
                if {$to < $best_distance} {
                    set best $other
                    set best_distance $to
                }
            }
            if {$best eq ""} {
                dict lappend stranded [$net getName] $iterm
                continue
            }
            $iterm disconnect
            $iterm connect $best
            incr moved_sinks
            puts [format "far sink %s: %.0f um from %s, now %.0f um on %s" [$iterm getName] [um $from] \
                [$net getName] [um $best_distance] [$best getName]]
        }
    }
}
puts "far sinks: $moved_sinks moved"

# a leaf whose sinks all moved to other leaves goes, and so does a buffer above it left with no load
set emptied 0
dict for {tree nets} $leaves {
    foreach net $nets {
        while {$net ne "NULL" && ![llength [clock_loads $net]]} {
            set leaf [[net_driver $net] getInst]
            if {[lsearch -exact $root_cells $leaf] >= 0 || ![string match clkbuf_* [$leaf getName]]} break
            set parent [[$leaf findITerm A] getNet]
            puts "empty leaf [$leaf getName] removed"
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $net
            incr emptied
            set net $parent
        }
    }
}
puts "far sinks: $emptied empty tree buffers removed"

# a far sink with no leaf near it gets a buffer of its own near it, shared with the other
# stranded sinks of its leaf within cts(leaf_reach)
set stranded_buffers 0
dict for {name iterms} $stranded {
    while {[llength $iterms]} {
        set iterms [lassign $iterms first]
        set group [list $first]
        set rest {}
        foreach iterm $iterms {
            if {[distance $iterm [$first getInst]] <= $reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set iterms $rest
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [$iterm getAvgXY] found x y
            lappend xs $x
            lappend ys $y
        }
        set x [expr {round(double([::tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set y [expr {round(double([::tcl::mathop::+ {*}$ys]) / [llength $ys])}]

        # the last sinks of a leaf take the leaf itself with them, which would otherwise be left
        # driving nothing
        set leaf [[net_driver [[block] findNet $name]] getInst]
        if {[llength [clock_loads [[block] findNet $name]]] == [llength $group]} {
            $leaf setLocation $x $y
            puts [format "far sinks %s: their leaf %s moves to %.0f %.0f" [join [lmap iterm $group { $iterm getName }]] \
                [$leaf getName] [um $x] [um $y]]
            continue
        }
        insert_buffer -buffer_cell $cts(leaf_buffer) -net [get_nets $name] \
            -load_pins [lmap iterm $group { get_pins [$iterm getName] }] -location [list [um $x] [um $y]] \
            -buffer_name "${name}_far" -net_name "${name}_far"
        incr stranded_buffers
        puts [format "far sinks %s on a buffer at %.0f %.0f" [join [lmap iterm $group { $iterm getName }]] [um $x] [um $y]]

        # the buffer hangs beside the leaf rather than below it where the leaf's driver has room,
        # so that the far sinks keep the leaf's depth (the latest registers of the routed tree of
        # 3dee76c sat one level below their leaf)
        set parent [[$leaf findITerm A] getNet]
        if {$parent ne "NULL" && [llength [clock_loads $parent]] < $cts(max_fanout)
            && [string match sg13g2_buf_* [[[[net_driver $parent] getInst] getMaster] getName]]} {
            set far [[[net_driver [$first getNet]] getInst] findITerm A]
            $far disconnect
            $far connect $parent
            puts "far sinks of $name beside their leaf on [$parent getName]"
        }
    }
}
puts "far sinks: $stranded_buffers buffers for stranded sinks"

# clock nets over the fanout limit
# under the larger fine gates the tree builder's first buffer drives 16 or 32 buffers. Its
# loads are split by direction from their centre into groups of at most cts(max_fanout), each
# behind a buffer of the same kind at the group's centre.
set split 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [clock_loads $net]
    if {[llength $loads] <= $cts(max_fanout)} continue
    set driver [[net_driver $net] getInst]
    set points {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set x0 [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
    set y0 [expr {[::tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / double([llength $points])}]
    set points [lsort -real -index 3 [lmap point $points {
        lappend point [expr {atan2([lindex $point 2] - $y0, [lindex $point 1] - $x0)}]
    }]]
    set groups [expr {int(ceil(double([llength $points]) / $cts(max_fanout)))}]
    set size [expr {int(ceil(double([llength $points]) / $groups))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
        set group [lrange $points $first [expr {$first + $size - 1}]]
        set x [expr {round([::tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
        set y [expr {round([::tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
        set pins [lmap point $group { get_pins [[lindex $point 0] getName] }]
        insert_buffer -buffer_cell [[$driver getMaster] getName] -net [get_nets [$net getName]] -load_pins $pins \
            -location [list [um $x] [um $y]] -buffer_name "[$driver getName]_split" -net_name "[$net getName]_split"
        incr split
    }
    puts "[$net getName]: [llength $loads] loads in $groups groups"
}
puts "fanout: $split buffers added"

# long clock nets
# the tree builder sizes its buffers by level, so a sg13g2_buf_8 high in the rotator's register
# tree drove 0.46 pF across the three channel mouths (0.53 ns in the next stage, routed tree of
# 1fc5776). A tree buffer whose net spans more than cts(strong_span) becomes the strongest buffer.
set strengthened 0
foreach inst [[block] getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [[$inst getMaster] getName] eq $cts(root_buffer)} continue
    set net [[$inst findITerm X] getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > [dbu $cts(strong_span)]} {
        replace_cell [get_cells [$inst getName]] $cts(root_buffer)
        incr strengthened
    }
}
puts "long clock nets: $strengthened buffers made $cts(root_buffer)"
detailed_placement

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# branch means
# the tree builder balances the latest arrival of each branch, and pads the gates of branches
# with few, close registers with delay buffers up to the deepest one. Sign-off takes the mean
# arrival of all clk registers. While a branch's mean at the slow corner is later than that by
# more than cts(mean_late_ns), the latest such branch loses the delay buffer nearest its gate,
# up to cts(mean_trim_cells) in all, unless that takes a branch that shares the buffer more
# than cts(mean_early_ns) before the mean. A branch moves by the buffer's delay in the share of
# its registers below the buffer.
proc branch_registers {net} {
    global kit
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {$master eq $kit(clock_gate)} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend registers [$iterm getName]
            }
        }
    }
    return $registers
}

proc arrival {pin} {
    return [get_property [get_pins $pin] arrival_max_rise]
}

# a register that no clock edge reaches has no arrival
proc mean_arrival {pins} {
    set values [lmap pin $pins {
        set value [arrival $pin]
        expr {[string is double -strict $value] && abs($value) < 1e3 ? $value : [continue]}
    }]
    if {[llength $values] < [llength $pins]} {
        puts "[expr {[llength $pins] - [llength $values]}] of [llength $pins] registers without an arrival"
    }
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# the delay buffers on a branch's path up to the root, nearest first. A coarse gate's branch
# also takes the chain below its gate's buffer. The tree builder pads a group of fine gates
# at any level of its tree, so the walk does not stop at the first buffer that is no delay
# cell (the lane accumulators' chain stood two levels above their gates, routed tree of 3dee76c).
proc path_chain {net} {
    set chain {}
    while {1} {
        set driver [[net_driver $net] getInst]
        if {[lsearch -exact $::root_cells $driver] >= 0} break
        if {[string match delaybuf_* [$driver getName]]} {
            lappend chain [$driver getName]
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        set net [$input getNet]
    }
    return $chain
}

proc delay_chain {gate} {
    set chain [path_chain [[$gate findITerm CLK] getNet]]
    if {[lsearch -exact $::root_cells $gate] < 0} {
        return $chain
    }
    set below {}
    foreach iterm [clock_loads [[$gate findITerm GCLK] getNet]] {
        if {![string match *_macros* [[$iterm getInst] getName]]} {
            set net [[[$iterm getInst] findITerm X] getNet]
        }
    }
    while {1} {
        set delays [lmap iterm [clock_loads $net] {
            expr {[string match delaybuf_* [[$iterm getInst] getName]] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $delays] != 1} break
        set inst [lindex $delays 0]
        lappend below [$inst getName]
        set net [[$inst findITerm X] getNet]
    }
    return [concat $chain $below]
}

# the registers that hang on a gate beside its lower gates get a tree of their own, behind a
# delay chain as long as the lower gates' trees are deep, and their own levels then come on
# top of it. Each such tree counts as a branch whose chain is the one above it, and so does each
# fine gate with the chain above it.
proc register_chain {inst} {
    return [path_chain [[$inst findITerm A] getNet]]
}

set all_registers [lmap pin [get_pins -of_objects [all_registers -clock [get_clocks $design(core_clock)] -edge_triggered] \
    -filter "is_clock == 1"] { get_full_name $pin }]
set branches [dict create]
foreach gate [concat $gates [list $always_on]] {
    dict set branches [$gate getName] [branch_registers [[$gate findITerm GCLK] getNet]]
}
set clk_registers [dict create]
foreach pin $all_registers {
    dict set clk_registers [string map {\\ ""} $pin] 1
}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $kit(clock_gate) && [lsearch -exact $root_cells $inst] < 0
        && [lsearch -exact [concat $gates [list $always_on]] $inst] < 0} {
        set registers [branch_registers [[$inst findITerm GCLK] getNet]]
        if {[llength $registers] && [dict exists $clk_registers [string map {\\ ""} [lindex $registers 0]]]} {
            dict set branches [$inst getName] $registers
        }
        continue
    }
    if {![string match clkbuf_regs_* [$inst getName]] && ![string match clock_lanes* [$inst getName]]} continue
    set registers [branch_registers [[$inst findITerm X] getNet]]
    if {[llength $registers] && [dict exists $clk_registers [string map {\\ ""} [lindex $registers 0]]]} {
        dict set branches [$inst getName] $registers
    }
}
proc branch_chain {name} {
    set inst [[block] findInst $name]
    if {[string match clkbuf_regs_* $name] || [string match clock_lanes* $name]} {
        return [register_chain $inst]
    }
    return [delay_chain $inst]
}
set trimmed 0
while {$trimmed < $cts(mean_trim_cells)} {
    set mean [mean_arrival $all_registers]
    set offsets [dict create]
    set chains [dict create]
    dict for {name registers} $branches {
        dict set offsets $name [expr {[mean_arrival $registers] - $mean}]
        dict set chains $name [branch_chain $name]
        puts [format "branch %s: %d registers, mean %+.3f ns" $name [llength $registers] [dict get $offsets $name]]
    }

    # the latest branch whose nearest delay buffer can go without taking a branch that shares
    # it more than the tolerance before the mean
    set cell ""
    foreach {name offset} [lsort -stride 2 -index 1 -real -decreasing $offsets] {
        if {$offset <= $cts(mean_late_ns) || ![llength [dict get $chains $name]]} continue
        set candidate [lindex [dict get $chains $name] 0]
        set delay [expr {[arrival $candidate/X] - [arrival $candidate/A]}]
        set below [dict create]
        foreach pin [branch_registers [[[[block] findInst $candidate] findITerm X] getNet]] {
            dict set below $pin 1
        }
        set early 0
        dict for {other chain} $chains {
            if {[lsearch -exact $chain $candidate] < 0} continue
            set registers [dict get $branches $other]
            set share [expr {[llength [lmap pin $registers { expr {[dict exists $below $pin] ? 1 : [continue]} }]] \
                / double([llength $registers])}]
            if {[dict get $offsets $other] - $share * $delay < -$cts(mean_early_ns)} {
                set early 1
            }
        }
        if {!$early} {
            set cell $candidate
            puts [format "branch %s: %s removed at %+.3f ns" $name $cell $offset]
            break
        }
    }
    if {$cell eq ""} break
    remove_buffers $cell
    estimate_parasitics -placement
    incr trimmed
}
puts "branch means: $trimmed delay buffers removed"

# late subtrees
# the tree builder balances on its own wire model, and the moves above lengthen some of its
# paths. The rotator's registers in the strip, reached through the reference channel, ended
# 0.16 ns after their tree's mean and set the depth below the array gate (1.999 ns against 2.0
# on the routed layout of 64cad52). Below each coarse gate, the highest tree buffer whose
# registers arrive on average more than cts(late_subtree_ns) after their branch's mean moves up
# onto the net above its driver, one level higher, where both nets are driven by buffers, its
# driver keeps another load and the upper net is under the fanout limit. A move that does not
# make the subtree's latest register earlier, or makes the branch's latest register later, is
# taken back and not tried again.
proc subtree_registers {inst} {
    if {[$inst findITerm X] eq "NULL"} {
        return {}
    }
    return [branch_registers [[$inst findITerm X] getNet]]
}

proc latest_arrival {pins} {
    return [tcl::mathfunc::max {*}[lmap pin $pins {
        set value [arrival $pin]
        expr {[string is double -strict $value] && abs($value) < 1e3 ? $value : [continue]}
    }]]
}

proc liftable {inst} {
    global root_cells cts
    set driver [[net_driver [[$inst findITerm A] getNet]] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]] || [lsearch -exact $root_cells $driver] >= 0
        || [llength [clock_loads [[$driver findITerm X] getNet]]] < 2} {
        return ""
    }
    set above [[$driver findITerm A] getNet]
    set upper [[net_driver $above] getInst]
    if {![string match sg13g2_buf_* [[$upper getMaster] getName]] || [llength [clock_loads $above]] >= $cts(max_fanout)} {
        return ""
    }
    return $above
}

set lifted 0
set refused [dict create]
for {set round 0} {$round < $cts(late_subtree_rounds)} {incr round} {
    set lifts {}
    foreach gate $gates {
        set registers [branch_registers [[$gate findITerm GCLK] getNet]]
        set mean [mean_arrival $registers]
        set latest [latest_arrival $registers]
        set nets [list [[$gate findITerm GCLK] getNet]]
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [clock_loads $net] {
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    if {[[$inst getMaster] getName] eq $kit(clock_gate)} {
                        lappend nets [[$inst findITerm GCLK] getNet]
                    }
                    continue
                }
                set pins [subtree_registers $inst]
                set above [liftable $inst]
                if {[llength $pins] && $above ne "" && ![dict exists $refused [$inst getName]]
                    && [mean_arrival $pins] - $mean > $cts(late_subtree_ns)} {
                    set input [$inst findITerm A]
                    set parent [$input getNet]
                    lappend lifts [list $inst $parent $pins [latest_arrival $pins] $gate $latest]
                    continue
                }
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    if {![llength $lifts]} break
    set applied {}
    foreach lift $lifts {
        set above [liftable [lindex $lift 0]]
        if {$above eq ""} continue
        set input [[lindex $lift 0] findITerm A]
        $input disconnect
        $input connect $above
        lappend applied $lift
    }
    estimate_parasitics -placement
    set returned 0
    set branch_latest [dict create]
    foreach lift $applied {
        lassign $lift inst parent pins before gate latest
        if {![dict exists $branch_latest [$gate getName]]} {
            dict set branch_latest [$gate getName] [latest_arrival [branch_registers [[$gate findITerm GCLK] getNet]]]
        }
        set after [latest_arrival $pins]
        if {$after < $before - 0.005 && [dict get $branch_latest [$gate getName]] <= $latest + 0.001} {
            incr lifted
            puts [format "late subtree %s: %d registers, latest %.3f ns, now %.3f ns" [$inst getName] [llength $pins] $before $after]
            continue
        }
        set input [$inst findITerm A]
        $input disconnect
        $input connect $parent
        dict set refused [$inst getName] 1
        incr returned
    }
    if {$returned} {
        estimate_parasitics -placement
    }
    puts "late subtrees, round $round: [expr {[llength $applied] - $returned}] moved up a level, $returned taken back"
}
puts "late subtrees: $lifted moved up"

report_clock_skew -digits 3 > $out/reports/cts_skew.txt
puts [exec cat $out/reports/cts_skew.txt]
set before [corner_slacks]
puts "after the tree: $before"

# timing repair at both corners
repair_timing -setup -setup_margin $cts(setup_margin_ns) -repair_tns $cts(repair_tns) \
    -max_passes $cts(repair_passes)

# rebuffer chains
# setup repair strings single-fanout buffers on some paths, up to 40 in a row, and then
# gives up on them, which leaves the path slower than before. Every buffer in such a chain
# is taken out again. remove_buffers runs only with names, since without them it strips
# every buffer, the clock tree included.
set chained {}
foreach inst [[block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName] [[$iterm getInst] getName]
        }
    }
}
set chained [lsort -unique $chained]
puts "rebuffer chains: [llength $chained] buffers removed"
if {[llength $chained]} {
    remove_buffers {*}$chained
    repair_timing -setup -setup_margin $cts(setup_margin_ns) -repair_tns $cts(repair_tns) \
        -max_passes $cts(repair_passes) -skip_buffering
}
# slew and capacitance, the SRAM pins' 0.6 ns limit among them, before hold repair counts on
# the slews
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)

set instances_before_hold [llength [[block] getInsts]]
repair_timing -hold -hold_margin $cts(hold_margin_ns) -max_buffer_percent $cts(max_buffer_pct)
set hold_buffers [expr {[llength [[block] getInsts]] - $instances_before_hold}]

detailed_placement
if {$place(mirroring)} {
    optimize_mirroring
}
check_placement -verbose
global_connect

estimate_parasitics -placement
path_groups
report_paths cts
report_clock_skew -digits 3 >> $out/reports/cts_skew.txt
write_summary cts [list hold_buffers $hold_buffers]
check_loads cts

write_db $out/cts.odb
