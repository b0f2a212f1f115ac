source flow/config.tcl

# a trial changes settings from a file of its own, outside the stage signatures
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
    source $::env(FLOW_TRIAL_SETTINGS)
}

set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : $design(build)}]
file mkdir $out/reports
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : $design(threads)}]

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

# the estimates are the slow corner's, and the fast corner gets the same wires with the
# capacitance that sign-off's extraction gives it there
proc corner_options {} {
    global kit
    if {![info exists ::flow_corners]} {
        return [list [list {} 1.0]]
    }
    return [lmap corner $::flow_corners {
        list [list -corner $corner] \
            [expr {[dict get $kit(capacitance_scale) $corner] / [dict get $kit(capacitance_scale) slow]}]
    }]
}

proc set_wire_parasitics {} {
    global place
    foreach option [corner_options] {
        lassign $option corner scale
        foreach kind {signal clock} {
            lassign $place(${kind}_rc) resistance capacitance
            set_wire_rc {*}$corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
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
        } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER"} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list $cells [expr {$cells / ($core_area - $macros)}] $core_area $macros]
}

# both corners, with the macros' own views in each
proc read_corners {} {
    global kit
    define_corners slow fast
    set ::flow_corners {slow fast}
    foreach lib [concat [list $kit(slow_lib)] $kit(macro_slow_libs)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [list $kit(fast_lib)] $kit(macro_fast_libs)] {
        read_liberty -corner fast $lib
    }
}

proc set_dont_use_cells {} {
    global kit
    foreach cell $kit(dont_use) {
        set cells [get_lib_cells -quiet $cell]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

proc set_layer_parasitics {} {
    global grt
    foreach option [corner_options] {
        lassign $option corner scale
        foreach {layer resistance capacitance} $grt(layer_rc) {
            set_layer_rc {*}$corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
}

# the column, its strip, its channels and the mouths keep most of their tracks. East of them
# the lanes lose more, which keeps detailed routing fast there. A region adjustment takes its
# share of what the layer adjustment left.
proc set_routing_adjustments {} {
    global place floorplan
    foreach {layer adjustment} $place(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set die [[block] getDieArea]
    lassign [column_box] xl yl xh yh

    # the lanes' adjustment begins east of the window and reference spine, where the buses from
    # the channel mouths turn into the lanes; with it at the mouths the first column of tiles
    # overflowed on Metal3 and Metal5. The global router's tiles are 15 tracks wide, and the
    # region begins on a tile edge.
    set tile [dbu [expr {15 * $floorplan(track_x)}]]
    set west [expr {$xh + [dbu [expr {$floorplan(halo) + $floorplan(mouth_depth) + $place(spine_width)}]]}]
    set west [expr {int(ceil(double($west) / $tile)) * $tile}]
    set lanes [list [um $west] 0 [um [$die xMax]] [um [$die yMax]]]
    foreach {layer adjustment} $place(lane_adjustment) {
        set_global_routing_region_adjustment $lanes -layer $layer -adjustment $adjustment
    }
    set_routing_layers -signal $place(min_routing_layer)-$place(max_routing_layer) \
        -clock $place(clock_routing_layers)
}

# worst setup and hold slack and setup TNS at each corner
proc corner_slacks {} {
    set figures {}
    foreach corner {slow fast} {
        lappend figures $corner \
            [sta::worst_slack -scene $corner -max] \
            [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min]
    }
    return $figures
}

# summary of a stage, one figure a line
proc write_summary {stage extra} {
    global out
    lassign [cell_utilization] cell_area utilization
    set summary [open $out/reports/$stage.txt w]
    foreach {corner wns tns hold} [corner_slacks] {
        puts $summary [format "setup_wns_%s_ns %.3f" $corner $wns]
        puts $summary [format "setup_tns_%s_ns %.3f" $corner $tns]
        puts $summary [format "hold_wns_%s_ns %.3f" $corner $hold]
    }
    puts $summary [format "cell_area_um2 %.0f" $cell_area]
    puts $summary [format "utilization_pct %.2f" [expr {100 * $utilization}]]
    puts $summary "instances [llength [[block] getInsts]]"
    foreach {key value} $extra {
        puts $summary "$key $value"
    }
    close $summary
    puts [exec cat $out/reports/$stage.txt]
}

proc report_paths {stage} {
    global out
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 > $out/reports/${stage}_setup_$corner.txt
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
            -digits 3 > $out/reports/${stage}_hold_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
}

proc path_groups {} {
    group_path -name core -from [get_clocks clk] -to [get_clocks clk]
    group_path -name ring -from [get_clocks ring_clk] -to [get_clocks ring_clk]
    group_path -name inputs -from [all_inputs]
    group_path -name outputs -to [all_outputs]
    group_path -name sram_read -from [get_cells [lmap macro [macros] { $macro getName }]]
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# the macros of the column, and the box around them
proc column {} {
    set west [tcl::mathfunc::min {*}[lmap macro [macros] { [$macro getBBox] xMin }]]
    return [lmap macro [macros] { expr {[[$macro getBBox] xMin] == $west ? $macro : [continue]} }]
}

proc column_box {} {
    set boxes [lmap macro [column] { $macro getBBox }]
    return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
        [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
        [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# the channels of the column, each as its span of y between a pair's facing edges
proc channels {} {
    set spans {}
    foreach lower [column] {
        if {[$lower getOrient] ne "MX"} continue
        set low [[$lower getBBox] yMax]
        set edges [lmap upper [column] {
            set edge [[$upper getBBox] yMin]
            expr {$edge >= $low ? $edge : [continue]}
        }]
        if {[llength $edges]} {
            lappend spans [list $low [tcl::mathfunc::min {*}$edges]]
        }
    }
    return $spans
}

# where a point lies: west of the column, east of it, in one of its channels (as the channel's
# span), or over the column's macros and gaps
proc column_region {x y} {
    global floorplan column_spans column_west column_south column_east column_north
    if {$x < $column_west - [dbu $floorplan(halo)]} {
        return west
    }
    if {$x >= $column_east + [dbu $floorplan(halo)] || $y < $column_south || $y >= $column_north} {
        return east
    }
    foreach span $column_spans {
        if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
            return $span
        }
    }
    return column
}

# cells off the column
# a buffer left over the column, where nothing but Metal5 crosses, reaches its loads only round
# the column's east end. With stray set, so does one in a channel that holds none of its pins:
# a repair buffer of the ECO at 85f158f stood in the reference channel on a net from the strip to
# frame buffer 0's channel, and its wire crossed a macro's supply pin on Metal4. Such a cell
# moves to the centre of its loads in the channel, strip or lane side that holds most of them,
# in passes until none moves, so that a tree follows its leaves. Returns the number of moves.
proc off_column {insts stray} {
    global floorplan column_spans column_west column_south column_east column_north
    set column_spans [channels]
    lassign [column_box] column_west column_south column_east column_north
    set row [[[lindex [[block] getRows] 0] getSite] getHeight]
    set moves 0
    for {set pass 0} {$pass < 8} {incr pass} {
        set changed 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            set here [column_region $x $y]
            if {$here in {west east}} continue
            set points [dict create]
            set pins {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    lassign [$other getAvgXY] found other_x other_y
                    set region [column_region $other_x $other_y]
                    lappend pins $region
                    # a macro pin lies on the macro's edge, in the channel that it faces
                    if {[[[$other getInst] getMaster] isBlock]} {
                        lappend pins [column_region $other_x [expr {$other_y + [dbu 2.0]}]] \
                            [column_region $other_x [expr {$other_y - [dbu 2.0]}]]
                    }
                    if {[$iterm isOutputSignal] && $region ne "column"} {
                        dict lappend points $region [list $other_x $other_y]
                    }
                }
            }
            if {![dict size $points]} continue
            if {$here ne "column" && (!$stray || [lsearch -exact $pins $here] >= 0)} continue
            set region [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $points] 0]
            set loads [dict get $points $region]
            set width [[$inst getMaster] getWidth]
            set x [expr {round(double([::tcl::mathop::+ {*}[lmap point $loads { lindex $point 0 }]]) / [llength $loads])}]
            set y [expr {round(double([::tcl::mathop::+ {*}[lmap point $loads { lindex $point 1 }]]) / [llength $loads])}]
            switch -- $region {
                west {
                    set x [expr {min($x, $column_west - [dbu $floorplan(halo)] - $width)}]
                }
                east {
                    set x [expr {max($x, $column_east + [dbu [expr {max($floorplan(halo), $floorplan(mouth_depth))}]])}]
                }
                default {
                    lassign $region low high
                    set x [expr {min(max($x, $column_west), $column_east - $width)}]
                    set y [expr {min(max($y, $low), $high - $row)}]
                }
            }
            $inst setLocation $x $y
            incr changed
        }
        incr moves $changed
        if {!$changed} break
    }
    return $moves
}

# the macros' own logic, and any cell that drives a macro pin or that logic
proc serves_macro {inst} {
    global floorplan
    if {[matches [$inst getName] $floorplan(column_units)]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
            set load [$other getInst]
            if {[[$load getMaster] isBlock] || [matches [$load getName] $floorplan(column_units)]} {
                return 1
            }
        }
    }
    return 0
}

# the side of the column where most of a cell's other pins lie
proc west_side {inst middle} {
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] found x
            if {$x < $middle} { incr west } else { incr east }
        }
    }
    return [expr {$west > $east}]
}

# cells that serve no macro leave the gaps and halos of the column for the side where their
# nets go, the strip or the lanes, past the closed east mouths. Cells that the global placer
# put in a channel stay there, since the channel opens onto their nets. Cleared out of the
# reference channel, the rotator's first registers filled its east mouth, or with the mouth
# closed they packed the area beyond it to 89%, and the reference write data, whose registers
# left with them, missed the macros' input hold by 0.64 ns at global route
# (runs/mouth_blockage.rst).
proc clear_column {} {
    global floorplan
    set halo [dbu $floorplan(halo)]
    set east [dbu [expr {max($floorplan(halo), $floorplan(mouth_depth))}]]
    lassign [column_box] xl yl xh yh
    set middle [expr {($xl + $xh) / 2}]
    set spans [channels]
    set moved 0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        if {$x + [$master getWidth] <= $xl - $halo || $x >= $xh + $halo || $y < $yl || $y >= $yh} continue
        if {[serves_macro $inst]} continue
        set in_channel 0
        foreach span $spans {
            if {$x >= $xl && $x < $xh && $y >= [lindex $span 0] && $y < [lindex $span 1]} {
                set in_channel 1
            }
        }
        if {$in_channel} continue
        $inst setLocation [expr {[west_side $inst $middle] ? $xl - $halo - [$master getWidth] : $xh + $east}] $y
        incr moved
    }
    puts "macro column: $moved cells moved out"
    return $moved
}

# every capacitance of a SPEF times factor: the total on each *D_NET line and the last field of
# each line in a *CAP section, ground and coupling alike
proc scale_spef {from to factor} {
    set in [open $from]
    set out [open $to w]
    fconfigure $in -buffersize 1000000
    fconfigure $out -buffersize 1000000
    set section ""
    set nets 0
    set unit ""
    while {[gets $in line] >= 0} {
        switch -glob -- $line {
            {\*C_UNIT *} {
                set unit $line
            }
            {\*D_NET *} {
                set fields [split $line]
                lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
                set line [join $fields]
                set section ""
                incr nets
            }
            {\*CAP} {
                set section cap
            }
            {\**} {
                set section ""
            }
            default {
                if {$section eq "cap" && $line ne ""} {
                    set fields [split $line]
                    lset fields end [format %.6g [expr {[lindex $fields end] * $factor}]]
                    set line [join $fields]
                }
            }
        }
        puts $out $line
    }
    close $in
    close $out
    if {$unit ne "*C_UNIT 1 PF" || $nets == 0} {
        file delete $to
        error "$from: '$unit' and $nets nets, where '*C_UNIT 1 PF' and nets were expected"
    }
    puts "$to: $nets nets, capacitance times $factor of $from"
}

# the kit's nominal extraction read into each corner with sign-off's capacitance for it
proc read_extraction {spef} {
    global kit
    foreach corner $::flow_corners {
        set scaled [file rootname $spef]_$corner.spef
        scale_spef $spef $scaled [dict get $kit(capacitance_scale) $corner]
        read_spef -corner $corner $scaled
    }
}

proc signal_net {net} {
    return [expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}]
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    return [lsort $pins]
}

proc unrouted_nets {} {
    set found {}
    foreach net [[block] getNets] {
        if {[signal_net $net] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
            lappend found [$net getName]
        }
    }
    return $found
}

proc lock_placed {} {
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# every instance output drives a load but those of design(unloaded_outputs), so that no cell is
# left that serves nothing (a clock-tree leaf whose sinks a later step moved away)
proc check_loads {stage} {
    global design
    set allowed [dict create]
    foreach pin $design(unloaded_outputs) {
        dict set allowed [join $pin /] 1
    }
    set unloaded {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} continue
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[dict exists $allowed $name]} {
                dict unset allowed $name
            } else {
                lappend unloaded $name
            }
        }
    }
    if {[llength $unloaded]} {
        error "$stage: [llength $unloaded] outputs drive nothing: [join [lrange $unloaded 0 19] {, }]"
    }
    if {[dict size $allowed]} {
        error "$stage: [dict size $allowed] outputs of design(unloaded_outputs) now drive a load or are gone: [join [dict keys $allowed] {, }]"
    }
    puts "loads: every output drives a load but the [llength $design(unloaded_outputs)] of design(unloaded_outputs)"
}

proc master_count {master} {
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            incr count
        }
    }
    return $count
}

proc antenna_nets {} {
    tee -variable report {check_antennas}
    set violations 0
    regexp {Found (\d+) net violations} $report -> violations
    return $violations
}

# a detailed route with its markers written to reports/NAME.rpt; returns the marker count
proc route_detailed {name} {
    global out route
    set drc_file $out/reports/$name.rpt
    file delete $drc_file
    tee -variable ::routed [list detailed_route -output_drc $drc_file -droute_end_iter $route(end_iteration) \
        -drc_report_iter_step 5 -verbose 1]
    set markers 0
    if {[file exists $drc_file]} {
        set markers [regexp -all {violation type} [exec cat $drc_file]]
    }
    return $markers
}

# antennas on the routed wires: a diode where a ratio comes within margin percent of its
# limit, the nets it joins lose their wires to the incremental global route, and the router
# lays them again. Every placed cell is locked, so that only the diodes move in legalization.
# This runs in a session that read the routed database from its file: in the session of the
# first detailed route the router lays every net again in each round.
proc antenna_rounds {diode iterations margin name} {
    set antennas [antenna_nets]
    set rounds 0
    set markers 0
    set rerouted {}
    while {$antennas > 0 && $rounds < $iterations} {
        incr rounds
        set locked [lock_placed]
        repair_antennas $diode -iterations 1 -ratio_margin $margin -allow_congestion
        unlock $locked
        global_connect
        set nets [unrouted_nets]
        lappend rerouted {*}$nets
        set markers [route_detailed ${name}_$rounds]
        set antennas [antenna_nets]
        puts "$name: antenna round $rounds, [llength $nets] nets routed again, $antennas antenna nets, $markers markers"
    }
    return [list $antennas $rounds $markers [lsort -unique $rerouted]]
}
