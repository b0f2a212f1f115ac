# both open ends of the channel between the macros of each facing pair
proc channel_mouths {depth} {
    global floorplan
    set mouths {}
    foreach upper [macros] {
        if {[$upper getOrient] ne "R0"} continue
        set top_box [$upper getBBox]
        foreach lower [macros] {
            if {[$lower getOrient] ne "MX"} continue
            set bottom_box [$lower getBBox]
            set channel [expr {[$top_box yMin] - [$bottom_box yMax]}]
            if {$channel <= 0 || $channel > [dbu [expr {max($floorplan(channel), $floorplan(reference_channel)) + 10}]]} continue
            set xl [expr {max([$top_box xMin], [$bottom_box xMin])}]
            set xh [expr {min([$top_box xMax], [$bottom_box xMax])}]
            if {$xl >= $xh} continue
            set yl [$bottom_box yMax]
            set yh [$top_box yMin]
            set name [string map {.u_sram ""} "[$lower getName]+[$upper getName]"]
            lappend mouths [list "$name west" [expr {$xl - $depth}] $yl [expr {$xl + $depth}] $yh]
            lappend mouths [list "$name east" [expr {$xh - $depth}] $yl [expr {$xh + $depth}] $yh]
        }
    }
    return $mouths
}

proc overlap {a_low a_high b_low b_high} {
    return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

# RUDY spreads each net's half-perimeter of wire evenly over its bounding box. Summed over a
# mouth, it gives the wire length per unit area that the placement asks for there.
proc mouth_rudy {mouths} {
    set demand [dict create]
    foreach mouth $mouths {
        dict set demand [lindex $mouth 0] 0.0
    }
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {[llength $xs] < 2} continue
        set xl [tcl::mathfunc::min {*}$xs]
        set xh [tcl::mathfunc::max {*}$xs]
        set yl [tcl::mathfunc::min {*}$ys]
        set yh [tcl::mathfunc::max {*}$ys]
        set width [expr {max($xh - $xl, 1000)}]
        set height [expr {max($yh - $yl, 1000)}]
        foreach mouth $mouths {
            lassign $mouth name mxl myl mxh myh
            set area [expr {double([overlap $xl [expr {$xl + $width}] $mxl $mxh]) * [overlap $yl [expr {$yl + $height}] $myl $myh]}]
            if {$area > 0} {
                dict set demand $name [expr {[dict get $demand $name] + $area * ($width + $height) / (double($width) * $height)}]
            }
        }
    }
    return $demand
}

# routing supply in um of track per um2 on the signal layers, after the layer adjustments
proc track_supply {} {
    global place floorplan
    set tech [[ord::get_db] getTech]
    set supply 0.0
    set adjustment [dict create {*}$place(layer_adjustment)]
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [$tech findLayer $name]
        set pitch [um [$layer getPitch]]
        set keep [expr {[dict exists $adjustment $name] ? 1.0 - [dict get $adjustment $name] : 1.0}]
        set supply [expr {$supply + $keep / $pitch}]
    }
    return $supply
}

set mouths [channel_mouths [dbu $floorplan(mouth_depth)]]
set demand [mouth_rudy $mouths]
set supply [track_supply]

# global route for the overflow at the mouths; its guides are not kept
set congestion_file $out/reports/congestion_grt.rpt
file delete $congestion_file
global_route -allow_congestion -congestion_iterations $place(congestion_iterations) -congestion_report_file $congestion_file -verbose
set markers {}
if {[file exists $congestion_file]} {
    set handle [open $congestion_file]
    set text [read $handle]
    close $handle
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
        lappend markers [list $x1 $y1 $x2 $y2]
    }
}

set report [open $out/reports/congestion.txt w]
puts $report [format "%-40s %10s %10s %10s" mouth rudy ratio overflow]
foreach mouth $mouths {
    lassign $mouth name xl yl xh yh
    set area [expr {[um [expr {$xh - $xl}]] * [um [expr {$yh - $yl}]]}]
    set rudy [expr {[dict get $demand $name] / $area / 1000.0}]
    set overflow 0
    foreach marker $markers {
        lassign $marker mx1 my1 mx2 my2
        if {[dbu $mx2] > $xl && [dbu $mx1] < $xh && [dbu $my2] > $yl && [dbu $my1] < $yh} {
            incr overflow
        }
    }
    puts $report [format "%-40s %10.3f %10.3f %10d" $name $rudy [expr {$rudy / $supply}] $overflow]
}
puts $report [format "track supply %.3f um/um2, overflow markers in the block %d" $supply [llength $markers]]
close $report
puts [exec cat $out/reports/congestion.txt]
