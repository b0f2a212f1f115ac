source flow/scripts/common.tcl
set_thread_count 4

set database $::env(CHECK_DB)
read_db $database

# the flow's figure counts every core cell, so fill and decap, which the kit's LEF makes
# spacers, are taken out again
lassign [cell_utilization] cells ratio core_area macros
set spacers 0.0
set placed 1
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        set spacers [expr {$spacers + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    if {![$inst isPlaced]} {
        set placed 0
    }
}
set utilization [expr {100.0 * ($cells - $spacers) / ($core_area - $macros)}]
puts [format "utilization %.2f %.0f %.0f %.0f %s" $utilization [expr {$cells - $spacers}] $spacers \
    [expr {$core_area - $macros}] $placed]
