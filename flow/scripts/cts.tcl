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
# time under congestion
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) \
    -distance_between_buffers $cts(buffer_distance) -repair_clock_nets -dont_use_dummy_load \
    -apply_ndr none {*}[expr {$cts(balance_levels) ? "-balance_levels" : ""}]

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

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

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

    # a channel's buffer stands at its mouth, since nothing but Metal5 crosses the column and
    # the wire from the root reaches the channels only along the mouths
    if {[lsearch -exact [column] [lindex $members 0]] >= 0} {
        lassign [column_box] column_west column_south column_east column_north
        set x [expr {$column_east + [dbu $floorplan(halo)]}]
    }
    set name "macro_clock_$index"
    insert_buffer -buffer_cell $cts(macro_buffer) -net [get_nets [$macro_net getName]] -load_pins $pins \
        -location [list [um $x] [um $y]] -buffer_name $name -net_name "${name}_net"
    puts $report [format "%s: %s on %s" [join [lmap macro $members { $macro getName }] ", "] $name $branch]
    incr index
}
close $report
puts [exec cat $out/reports/cts_macros.txt]

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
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
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
path_groups
report_paths cts
report_clock_skew -digits 3 >> $out/reports/cts_skew.txt
write_summary cts [list hold_buffers $hold_buffers]

write_db $out/cts.odb
