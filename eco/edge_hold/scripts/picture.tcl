source flow/scripts/common.tcl

read_db $out/final.odb

# the change region: the new cells within patch_picture(reach) of their median place
set names {}
set handle [open $out/eco_cells.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "added"} {
        lappend names [lindex $fields 1]
    }
}
close $handle
foreach inst [[block] getInsts] {
    if {[string match eco_edge_hold_hold_* [$inst getName]]} {
        lappend names [$inst getName]
    }
}
set points {}
foreach name $names {
    set inst [[block] findInst $name]
    if {$inst ne "NULL"} {
        lappend points [$inst getLocation]
    }
}
set xs [lsort -integer [lmap p $points { lindex $p 0 }]]
set ys [lsort -integer [lmap p $points { lindex $p 1 }]]
set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
set reach [dbu 150]
set near [lmap p $points {
    expr {abs([lindex $p 0] - $middle_x) < $reach && abs([lindex $p 1] - $middle_y) < $reach ? $p : [continue]}
}]
set margin [dbu 10]
set box [list [um [expr {[::tcl::mathfunc::min {*}[lmap p $near { lindex $p 0 }]] - $margin}]] \
    [um [expr {[::tcl::mathfunc::min {*}[lmap p $near { lindex $p 1 }]] - $margin}]] \
    [um [expr {[::tcl::mathfunc::max {*}[lmap p $near { lindex $p 0 }]] + $margin}]] \
    [um [expr {[::tcl::mathfunc::max {*}[lmap p $near { lindex $p 1 }]] + $margin}]]]
puts "picture: [llength $near] of [llength $points] new cells in the region $box um"

# the cells of the region without wires, and the new cells drawn over them in red (the
# flow's pictures cannot highlight without a window)
set ::env(QT_QPA_PLATFORM) offscreen
set width 800
save_image -area $box -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {{Instances/Physical/Fill cell} false} \
    $out/change_cells.png
lassign $box x0 y0 x1 y1
set scale [expr {$width / ($x1 - $x0)}]
set height [expr {round(($y1 - $y0) * $scale)}]
set shapes {}
foreach name $names {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} continue
    set cell [$inst getBBox]
    set left [expr {([um [$cell xMin]] - $x0) * $scale}]
    set right [expr {([um [$cell xMax]] - $x0) * $scale}]
    set top [expr {($y1 - [um [$cell yMax]]) * $scale}]
    set bottom [expr {($y1 - [um [$cell yMin]]) * $scale}]
    if {$right < 0 || $left > $width || $bottom < 0 || $top > $height} continue
    lappend shapes [format "rectangle %.1f,%.1f %.1f,%.1f" $left $top $right $bottom]
}
exec convert $out/change_cells.png -fill red -draw [join $shapes " "] $out/change.png
