source flow/scripts/common.tcl
source eco/edge_hold/settings.tcl

# ECO_ROUTE_IN names the placed database and ECO_ROUTE_NETS the nets whose pins changed
read_db $::env(ECO_ROUTE_IN)
read_corners
set ::clock_tree_built 1
read_constraints
set_wire_parasitics
set_layer_parasitics
set_dont_use_cells
set_routing_adjustments
set start [clock seconds]

set names {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach line [split [string trim [read $handle]] "\n"] {
    if {[string trim $line] ne ""} {
        lappend names [string trim $line]
    }
}
close $handle

# nothing changed since the last route
if {![llength $names]} {
    puts "route: no net to route"
    set handle [open $out/$::env(ECO_ROUTE_NAME)_nets.txt w]
    close $handle
    write_db $::env(ECO_ROUTE_OUT)
    exit
}

# every other wire is kept. A changed net loses its wire, and one of its pins leaves and
# joins again inside the incremental window, which is how the global router learns of it.
# A net made in an earlier session has no guide and is unknown to the global router, which
# routes it only when it is made again inside the window, with its name.
global_route -start_incremental
set rerouted 0
set remade 0
set missing [lmap name $names { expr {[[block] findNet $name] eq "NULL" ? $name : [continue]} }]
if {[llength $missing]} {
    error "route: [llength $missing] nets of $::env(ECO_ROUTE_NETS) are not in the database: [lrange $missing 0 9]"
}
foreach name $names {
    set net [[block] findNet $name]
    if {![signal_net $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {![llength [$net getGuides]]} {
        set copy [odb::dbNet_create [block] "${name}_remade"]
        $copy setSigType [$net getSigType]
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $copy
        }
        foreach bterm [$net getBTerms] {
            $bterm disconnect
            $bterm connect $copy
        }
        odb::dbNet_destroy $net
        $copy rename $name
        incr remade
    } else {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    incr rerouted
}
global_route -end_incremental -allow_congestion -congestion_iterations $grt(congestion_iterations) \
    -congestion_report_file $out/reports/$::env(ECO_ROUTE_NAME)_congestion.rpt
set unguided {}
foreach name $names {
    set net [[block] findNet $name]
    if {$net ne "NULL" && [signal_net $net] && [llength [net_pins $net]] > 1 && ![llength [$net getGuides]]} {
        lappend unguided $name
    }
}
if {[llength $unguided]} {
    error "route: [llength $unguided] changed nets have no global route: [lrange $unguided 0 9]"
}
set unrouted [unrouted_nets]
puts "route: $rerouted nets lost their wires, $remade of them made again, [llength $unrouted] nets to route"

set markers [route_detailed $::env(ECO_ROUTE_NAME)_drc]
puts "route: $markers markers after the detailed route ([expr {([clock seconds] - $start) / 60}] min)"
if {$markers > 0} {
    error "route: $markers router markers are left, see $out/reports/$::env(ECO_ROUTE_NAME)_drc.rpt"
}
set handle [open $out/$::env(ECO_ROUTE_NAME)_nets.txt w]
puts $handle [join [lsort -unique [concat $names $unrouted]] "\n"]
close $handle

# the summary that the final report reads, from the router's last report
regexp {Total wire length = ([\d.]+) um} [lindex [regexp -all -inline {Total wire length = [\d.]+ um} $::routed] end] \
    -> wire_length
set handle [open $out/reports/route.txt w]
puts $handle "drc_markers $markers"
puts $handle "wire_length_um $wire_length"
close $handle
write_db $::env(ECO_ROUTE_OUT)
