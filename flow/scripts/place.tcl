source flow/scripts/common.tcl

read_checkpoint pdn
read_constraints
set_wire_parasitics

# a tighter slew target than the Liberty's 2.5 ns makes repair buffer the long nets
# between the lanes and the score unit, which timing repair alone left at 1.9 ns.
set_max_transition $place(max_slew_ns) [current_design]
foreach cell $kit(dont_use) {
    set cells [get_lib_cells -quiet $cell]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
set_routing_adjustments

# global placement
set options [list -density $place(density)]
if {$place(timing_driven)} {
    lappend options -timing_driven
}
if {$place(routability_driven)} {
    lappend options -routability_driven
}
global_placement {*}$options

# camera strip
# the global placer pulls the camera registers and the frame writer in between the two
# frame-buffer channels that their bus feeds, into the reference channel, and the bus then
# crosses the reference macros. They move west into the strip at their own height and in
# their own order, so that the bus runs north and south there. A fence region made the
# placer diverge (GPL-0305).
lassign [column_box] column_west column_south column_east column_north
set strip_west [[[block] getCoreArea] xMin]
set strip_east [expr {$column_west - [dbu $floorplan(halo)]}]
set moved 0
foreach inst [[block] getInsts] {
    if {![matches [$inst getName] $place(strip_units)]} continue
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x + $width <= $strip_east} continue
    set share [expr {min(1.0, double($x - $strip_west) / ($column_east - $strip_west))}]
    $inst setLocation [expr {$strip_west + round($share * ($strip_east - $width - $strip_west))}] $y
    incr moved
}
puts "camera strip: $moved instances moved west"

# capture registers
# every register that takes a macro's read data goes beside its pin, one row into the
# channel. The global placer pulled a third of them into the strip or among the lanes, up to
# 450 um from their pins, and the trees of their clock gates then spanned the column.
set row_height [[lindex [[block] getRows] 0] getSite]
set row_height [$row_height getHeight]
set captured 0
foreach macro [column] {
    set box [$macro getBBox]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {![$pin isOutputSignal] || $net eq "NULL"} continue
        lassign [$pin getAvgXY] found pin_x pin_y
        foreach load [$net getITerms] {
            set register [$load getInst]
            if {$register eq $macro || ![[$register getMaster] isSequential]} continue
            set y [expr {[$macro getOrient] eq "MX" ? [$box yMax] + $row_height : [$box yMin] - 2 * $row_height}]
            $register setLocation [expr {$pin_x - [[$register getMaster] getWidth] / 2}] $y
            incr captured
        }
    }
}
puts "capture registers: $captured moved beside their pins"

# nets into two pairs
# a net that feeds macros of two pairs gets a buffer for each pair at the mouth of its
# channel, on the driver's side of the column. Its trunk then runs outside the column, where
# repair buffers can't end up between the pairs with a straight path over a macro.
proc facing_pair {macro} {
    if {[$macro getOrient] eq "MX"} {
        return $macro
    }
    set below ""
    foreach other [column] {
        if {[$other getOrient] eq "MX" && [[$other getBBox] yMax] <= [[$macro getBBox] yMin]
            && ($below eq "" || [[$other getBBox] yMax] > [[$below getBBox] yMax])} {
            set below $other
        }
    }
    return $below
}

proc channel_middle {lower} {
    set upper_edge [tcl::mathfunc::min {*}[lmap macro [column] {
        set edge [[$macro getBBox] yMin]
        expr {$edge >= [[$lower getBBox] yMax] ? $edge : [continue]}
    }]]
    return [expr {([[$lower getBBox] yMax] + $upper_edge) / 2}]
}

set pair_buffers 0
foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set by_channel [dict create]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] == $column_west} {
            dict lappend by_channel [facing_pair $inst] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[dict size $by_channel] < 2 || $driver eq ""} continue
    if {[matches [[[$driver getInst] getMaster] getName] {sg13g2_tie*}]} continue
    lassign [$driver getAvgXY] found driver_x
    if {$driver_x < $column_west} {
        set mouth_x [expr {$strip_east - [dbu 6.0]}]
    } else {
        set mouth_x [expr {$column_east + [dbu [expr {$floorplan(halo) + 2.0}]]}]
    }
    dict for {lower pins} $by_channel {
        set name "pair_buffer_$pair_buffers"
        insert_buffer -buffer_cell $place(pair_buffer) -net [get_nets [$net getName]] \
            -load_pins [get_pins $pins] -location [list [um $mouth_x] [um [channel_middle $lower]]] \
            -buffer_name $name -net_name "${name}_net"
        incr pair_buffers
    }
}
puts "nets into two pairs: $pair_buffers buffers at the channel mouths"

# scan chains
source flow/scripts/scan_stitch.tcl

# electrical repair
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin $place(slew_margin) -cap_margin $place(cap_margin)
repair_tie_fanout -separation 2.0 [lindex $kit(tie_low) 0]/[lindex $kit(tie_low) 1]
repair_tie_fanout -separation 2.0 [lindex $kit(tie_high) 0]/[lindex $kit(tie_high) 1]

# timing repair
repair_timing -setup -repair_tns $place(repair_tns) -max_passes $place(repair_passes)

# legalization
clear_column
set cells [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? [continue] : $inst} }]
puts "cells off the column: [off_column $cells 1] moves"

# strip spread
# the strip takes cells from the whole width of the column at their own height, and the
# column's stray cells at its east edge, so its rows near the camera bus fill up. Its cells spread north and south in their own order until no
# stretch is denser than strip_density, each cell keeping its x, so that cells added later
# find room beside their registers.
if {$place(strip_density) > 0} {
    set strip_cells {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        if {$x + [$master getWidth] > $strip_east} continue
        set length [expr {double([$master getWidth]) * [$master getHeight] / ($strip_east - $strip_west) / $place(strip_density)}]
        lappend strip_cells [list $y $length $inst]
    }
    set strip_cells [lsort -real -index 0 $strip_cells]
    set core_south [[[block] getCoreArea] yMin]
    set core_north [[[block] getCoreArea] yMax]

    # clusters of {start length count offset_sum first last}, merged while they overlap
    set clusters {}
    set index 0
    foreach cell $strip_cells {
        lassign $cell y length
        set cluster [list $y $length 1 $y $index $index]
        while {[llength $clusters]} {
            lassign [lindex $clusters end] start_before length_before count_before sum_before first
            if {$start_before + $length_before <= [lindex $cluster 0]} break
            lassign $cluster start length count sum - last
            set count [expr {$count_before + $count}]
            set sum [expr {$sum_before + $sum - [lindex $cluster 2] * $length_before}]
            set length [expr {$length_before + $length}]
            set start [expr {min(max($sum / $count, $core_south), $core_north - $length)}]
            set cluster [list $start $length $count $sum $first $last]
            set clusters [lrange $clusters 0 end-1]
        }
        lset cluster 0 [expr {min(max([lindex $cluster 0], $core_south), $core_north - [lindex $cluster 1])}]
        lappend clusters $cluster
        incr index
    }

    set spread 0
    foreach cluster $clusters {
        lassign $cluster y - - - first last
        foreach cell [lrange $strip_cells $first $last] {
            lassign $cell old_y length inst
            set new_y [expr {$core_south + round(($y - $core_south) / $row_height) * $row_height}]
            if {$new_y != $old_y} {
                $inst setLocation [lindex [$inst getLocation] 0] $new_y
                incr spread
            }
            set y [expr {$y + $length}]
        }
    }
    puts "strip spread: [llength $strip_cells] cells, $spread moved, [llength $clusters] clusters"
}

detailed_placement
if {$place(mirroring)} {
    optimize_mirroring
}
check_placement -verbose
global_connect

# timing at the slow corner
estimate_parasitics -placement
group_path -name core -from [get_clocks clk] -to [get_clocks clk]
group_path -name ring -from [get_clocks ring_clk] -to [get_clocks ring_clk]
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]
group_path -name sram_read -from [get_cells [lmap macro [macros] { $macro getName }]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 > $out/reports/place_setup.txt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
tee -variable unconstrained -quiet {check_setup -unconstrained_endpoints -verbose}
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
lassign [cell_utilization] cell_area utilization

set summary [open $out/reports/place.txt w]
puts $summary [format "wns_ns %.3f" $wns]
puts $summary [format "tns_ns %.3f" $tns]
puts $summary [format "cell_area_um2 %.0f" $cell_area]
puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
puts $summary "instances [llength [[block] getInsts]]"
close $summary
puts [exec cat $out/reports/place.txt]

check_loads place
write_db $out/place.odb
write_def $out/place.def

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $out/reports/place.png

source flow/scripts/congestion.tcl

if {[string length [string trim $unconstrained]]} {
    error "unconstrained endpoints:\n$unconstrained"
}
if {$wns < $place(wns_limit_ns)} {
    puts "warning: worst setup slack [format %.3f $wns] ns is below the placement target of $place(wns_limit_ns) ns"
}
