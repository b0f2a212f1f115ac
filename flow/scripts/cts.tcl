source flow/scripts/common.tcl

read_db $out/place.odb
read_corners
read_constraints
set_wire_parasitics
set_dont_use_cells
set_max_transition $place(max_slew_ns) [current_design]

# coarse gates at the root
# the four gates go in the first row beside the clock port. Their enable registers stay
# where the placer put them, near the ports that open the gates.
set port_box [[[block] findBTerm $design(core_clock)] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [[block] getCoreArea]
set gates {}
foreach name [lsort [lmap inst [[block] getInsts] { $inst getName }]] {
    if {[string match $cts(coarse_gates) $name]} {
        lappend gates [[block] findInst $name]
    }
}
if {[llength $gates] != 4} {
    error "[llength $gates] coarse clock gates match $cts(coarse_gates), 4 expected"
}
set step [dbu 12.0]
set x [expr {$root_x - 2 * $step}]
foreach gate $gates {
    $gate setLocation $x [expr {[$core yMin] + [dbu $cts(row_height)]}]
    $gate setPlacementStatus PLACED
    set x [expr {$x + $step}]
}

# each gate drives only a buffer in the row above it, so that its weak output sees a few
# microns of wire and the buffer drives the trunk to its branch. Without the buffer every
# gate ended up in the middle of its branch once the tree was built, up to 900 um from the
# root. The buffer is marked as netlist logic, since the tree builder leaves alone a net that
# already has a buffer of its own making (CTS-0105).
foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    lassign [$gate getLocation] gate_x gate_y
    set name "[$gate getName]_buffer"
    insert_buffer -buffer_cell $cts(gate_buffer) -net [get_nets [$gated getName]] \
        -location [list [um $gate_x] [um [expr {$gate_y + [dbu $cts(row_height)]}]]] \
        -buffer_name $name -net_name "[$gated getName]_trunk"
    foreach inst [[block] getInsts] {
        if {[string match "${name}*" [$inst getName]]} {
            $inst setSourceType NETLIST
        }
    }
}
detailed_placement

# and the gates stay there through the repairs below
foreach gate $gates {
    $gate setPlacementStatus LOCKED
    puts [format "%s at %.1f %.1f" [$gate getName] {*}[lmap value [$gate getLocation] { um $value }]]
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
    -apply_ndr none

# each macro clock pin goes back on its own branch, to the nearest net of that branch's
# buffer tree with room for one more pin. A leaf of its capture registers would sit behind
# their fine clock gate and stop the macro whenever they hold.
proc branch_nets {root} {
    set nets [list $root]
    set found [list $root]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            if {[string match macro_clock_* [$inst getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend nets $next
                lappend found $next
            }
        }
    }
    return $found
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# a branch's buffer tree has few nets, so the nearest one can be 500 um from a macro clock pin
# and shared by four macros, which left 1.5 ns of slew at pins whose limit is 0.6 ns. Each pin
# therefore gets a buffer of its own in the channel in front of it.
set report [open $out/reports/cts_macros.txt w]
set index 0
foreach {macro branch} $macro_clocks {
    set pin [$macro findITerm $cts(macro_clock_pin)]
    lassign [$pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [branch_nets $branch] {
        if {[llength [$leaf getITerms]] > 8} continue
        set driver [net_driver $leaf]
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no net of [$branch getName] has room for [$macro getName]/$cts(macro_clock_pin)"
    }
    $pin connect $best
    set step [dbu $cts(macro_buffer_offset)]
    set buffer_y [expr {[$macro getOrient] eq "MX" ? $pin_y + $step : $pin_y - $step}]
    set name "macro_clock_$index"
    insert_buffer -buffer_cell $cts(macro_buffer) -net [get_nets [$best getName]] \
        -load_pins [get_pins "[$macro getName]/$cts(macro_clock_pin)"] \
        -location [list [um $pin_x] [um $buffer_y]] -buffer_name $name -net_name "${name}_net"
    puts $report [format "%s %s: %s on %s, %.1f um from its driver" [$macro getName] \
        $cts(macro_clock_pin) $name [$best getName] [um $best_distance]]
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
