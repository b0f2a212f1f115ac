source flow/scripts/common.tcl
set_thread_count 4

set database $::env(CHECK_DB)
read_db $database

# standard cells over the core outside the macros, with fill and decap, which the kit's LEF
# makes spacers, left out
set cells 0.0
set spacers 0.0
set macros 0.0
set placed 1
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set spacers [expr {$spacers + $area}]
    } elseif {[$master isCore]} {
        set cells [expr {$cells + $area}]
    }
    if {![$inst isPlaced]} {
        set placed 0
    }
}
set core [[block] getCoreArea]
set free [expr {[um [$core dx]] * [um [$core dy]] - $macros}]
puts [format "utilization %.2f %.0f %.0f %.0f %s" [expr {100.0 * $cells / $free}] $cells $spacers $free $placed]
