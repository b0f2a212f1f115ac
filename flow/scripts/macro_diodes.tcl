# Antenna diodes beside the SRAMs' pins: one beside each macro input, and one beside each
# standard-cell input that a macro output drives. check_antennas sees a macro pin only through
# its LEF figures, while the kit's rule counts the metal and gates inside the macro and joins a
# driver or a diode only from the metal that reaches it. An SRAM's own wire takes up to 41% of
# the ratio limit, and a route alone moves the faults from one such net to another, so every
# such pin gets its diode, whatever the route. Sourced after common.tcl.

proc diode_inst {inst} {
    global route
    return [expr {[[$inst getMaster] getName] eq $route(diode)}]
}

# the pins that need a diode beside them: a list of dbITerms
proc macro_diode_pins {} {
    set pins {}
    foreach macro [macros] {
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {![signal_net $net]} continue
            set direction [[$iterm getMTerm] getIoType]
            if {$direction eq "INPUT"} {
                lappend pins $iterm
            } elseif {$direction eq "OUTPUT"} {
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {[$load isInputSignal] && ![diode_inst $inst] && ![[$inst getMaster] isBlock]} {
                        lappend pins $load
                    }
                }
            }
        }
    }
    return $pins
}

proc pin_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the nearest diode on a pin's net, as a distance in um, or -1 where the net has none
proc nearest_diode_um {iterm} {
    lassign [pin_xy $iterm] x y
    set best -1
    foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {![diode_inst $inst] || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [inst_centre $inst] dx dy
        set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
        if {$best < 0 || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# where a new diode goes before legalization: outside the macro's edge that holds the pin, or on
# a standard cell's pin
proc diode_target {iterm} {
    global floorplan
    lassign [pin_xy $iterm] x y
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
        return [list $x $y]
    }
    set box [$inst getBBox]
    set offset [dbu [expr {$floorplan(halo) / 2}]]
    set edges [list \
        [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $offset}]] \
        [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $offset}]] \
        [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $offset}] $y] \
        [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $offset}] $y]]
    set best ""
    foreach {distance point} $edges {
        if {$best eq "" || $distance < $best} {
            set best $distance
            set target $point
        }
    }
    return $target
}

# a diode, placed but not legalized, for every pin without one within route(macro_diode_um);
# returns the new diodes. The caller legalizes them and routes their nets.
proc macro_diodes {stage} {
    global route
    set master [[ord::get_db] findMaster $route(diode)]
    set diode_pin [lindex [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] eq "SIGNAL" ? $mterm : [continue]} }] 0]
    set added {}
    set count 0
    # the pins are chosen before any diode is added, so that each gets its own: two pins of one
    # net share a diode only where it already stands
    set bare {}
    foreach iterm [macro_diode_pins] {
        set distance [nearest_diode_um $iterm]
        if {$distance < 0 || $distance > $route(macro_diode_um)} {
            lappend bare $iterm
        }
    }
    foreach iterm $bare {
        set name "macro_diode_${stage}_[incr count]"
        while {[[block] findInst $name] ne "NULL"} {
            set name "macro_diode_${stage}_[incr count]"
        }
        set inst [odb::dbInst_create [block] $master $name]
        [$inst findITerm [$diode_pin getName]] connect [$iterm getNet]
        lassign [diode_target $iterm] x y
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend added $inst
    }
    puts "macro diodes: $stage, [llength $added] new diodes for [llength [macro_diode_pins]] pins"
    return $added
}

# every pin of macro_diode_pins has a diode on its net within route(macro_diode_um); writes
# reports/macro_diodes_STAGE.txt and stops the stage where one has none
proc check_macro_diodes {stage} {
    global out route
    set pins [macro_diode_pins]
    set far {}
    set worst 0.0
    foreach iterm $pins {
        set distance [nearest_diode_um $iterm]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$distance < 0 || $distance > $route(macro_diode_um)} {
            lappend far [format "%s %s" $name [expr {$distance < 0 ? "none" : [format %.1f $distance]}]]
        }
        if {$distance > $worst} {
            set worst $distance
        }
    }
    set handle [open $out/reports/macro_diodes_$stage.txt w]
    puts $handle "macro_diode_pins [llength $pins]"
    puts $handle "macro_diode_far [llength $far]"
    puts $handle [format "macro_diode_worst_um %.1f" $worst]
    foreach line $far {
        puts $handle "far $line"
    }
    close $handle
    puts [format "macro diodes: %s, %d pins, %d without a diode within %.1f um, nearest diode at most %.1f um away" \
        $stage [llength $pins] [llength $far] $route(macro_diode_um) $worst]
    if {![llength $pins]} {
        error "$stage: no macro pin found for the diode check"
    }
    if {[llength $far]} {
        error "$stage: [llength $far] macro pins without a diode within $route(macro_diode_um) um: [join [lrange $far 0 9] {, }]"
    }
}
