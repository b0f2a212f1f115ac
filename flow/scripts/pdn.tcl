source flow/scripts/common.tcl

read_checkpoint floorplan

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps
define_pdn_grid -name rails -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid rails -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $pdn(tm1_width) -pitch $pdn(tm1_pitch) -offset $pdn(tm1_offset)
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# the Metal5 straps run parallel to the rails and never meet them. In the rail grid pdngen
# takes the rows between them for unconnected channels and stops (PDN-0179), so they get
# a grid of their own.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $pdn(m5_width) -pitch $pdn(m5_pitch) -offset $pdn(m5_offset)
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# sram grid, with Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $kit(macros) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(macro_m5_width) -pitch $pdn(macro_m5_pitch) \
    -offset $pdn(macro_m5_offset)
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# the rails grid joins Metal1 to TopMetal1 with stacked vias, which pdngen pads with Metal5
# without seeing the straps grid. Straps over a rail of the other net shorted the two (595
# stacks with the straps on the rail rows), so they sit between rails, and any overlap left
# stops the flow.
proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}
proc metal5_shapes {net} {
    set shapes {}
    foreach swire [[[block] findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
                lappend shapes $box
            }
        }
    }
    return $shapes
}
set shorts 0
set ground [metal5_shapes VSS]
foreach box [metal5_shapes VDD] {
    foreach other $ground {
        if {[overlaps $box $other]} {
            incr shorts
            break
        }
    }
}
if {$shorts} {
    error "$shorts VDD shapes on Metal5 overlap VSS"
}

# every macro supply pin must meet a via from the grid
set missing {}
set report [open $out/reports/pdn.txt w]
foreach macro [macros] {
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set pins 0
        set reached 0
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            incr pins
            foreach swire [expr {$net eq "NULL" ? {} : [$net getSWires]}] {
                foreach wire [$swire getWires] {
                    if {![$wire isVia]} continue
                    set via [$wire getBlockVia]
                    if {$via eq "NULL"} {
                        set via [$wire getTechVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                    if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax]
                        && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
                        incr reached
                        break
                    }
                }
            }
        }
        puts $report [format "%s %s %s: %d of %d pins reached" [$macro getName] [[$iterm getMTerm] getName] \
            [expr {$net eq "NULL" ? "unconnected" : [$net getName]}] $reached $pins]
        if {$net eq "NULL" || $reached < $pins} {
            lappend missing "[$macro getName]/[[$iterm getMTerm] getName]"
        }
    }
}
close $report

if {[llength $missing]} {
    error "supply pins not reached by the grid: [join $missing {, }]"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/pdn.odb
