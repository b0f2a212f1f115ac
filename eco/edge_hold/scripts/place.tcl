source flow/scripts/common.tcl
source eco/edge_hold/settings.tcl

read_db $out/patch.odb
read_libraries

set added [dict create]
set handle [open $out/eco_cells.txt]
foreach line [split [string trim [read $handle]] "\n"] {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "added"} {
        dict set added [lindex $fields 1] 1
    }
}
close $handle

# fill comes out here and goes back in the fill stage, where each gap that no new cell
# entered gets the same fill cells, names and places again
set estimates [dict create]
set locked {}
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name]} {
        dict set estimates $name [$inst getLocation]

        # an estimate that falls on a site of the wrong orientation would pass as placed
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 1}] [expr {$y + 1}]
    }
}
remove_fillers
foreach inst [[block] getInsts] {
    if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement $patch(max_displacement)
unlock $locked
check_placement -verbose

set moves {}
dict for {name start} $estimates {
    set inst [[block] findInst $name]
    lassign [$inst getLocation] x y
    lappend moves [expr {abs($x - [lindex $start 0]) + abs($y - [lindex $start 1])}]
}
set moves [lsort -integer $moves]
puts [format "place: %d new cells legalized, displacement from the estimate median %.1f um, largest %.1f um" \
    [llength $moves] [um [lindex $moves [expr {[llength $moves] / 2}]]] [um [lindex $moves end]]]

write_db $out/place.odb
