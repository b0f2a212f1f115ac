source flow/scripts/common.tcl

read_lef $kit(tech_lef)
read_lef $kit(cell_lef)
foreach lef $kit(macro_lefs) {
    read_lef $lef
}
read_libraries
read_verilog $out/synth.v
link_design $design(top)
read_constraints

# clock domain of every flip-flop
set twins [dict create {*}$scan(twins)]
set domain [dict create]
foreach clock [list $design(core_clock) $design(ring_clock)] {
    foreach inst [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $inst] getName]
        if {[dict exists $domain $name]} {
            error "$name is clocked by both [dict get $domain $name] and $clock"
        }
        dict set domain $name $clock
    }
}

# each flip-flop is rebuilt on its scan twin under the same name, because the masters
# differ in their pins and odb can't swap them in place.
set db [ord::get_db]
set scan_net [[block] findNet $design(scan_enable)]
set count [dict create $design(core_clock) 0 $design(ring_clock) 0]
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $twins $master]} continue
    set name [$inst getName]
    if {![dict exists $domain $name]} {
        error "$name ($master) has no clock"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] [$db findMaster [dict get $twins $master]] $name]
    foreach {pin net} $connections {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm $scan(enable_pin)] connect $scan_net
    odb::dbStringProperty_create $flop scan_domain [dict get $domain $name]
    dict incr count [dict get $domain $name]
}

# synchronizer first stages must be found, or the chain-end rule means nothing
set first_stages 0
foreach inst [[block] getInsts] {
    if {[string match $scan(sync_first_stage) [$inst getName]]} {
        incr first_stages
    }
}
if {!$first_stages} {
    error "no flip-flop matches $scan(sync_first_stage)"
}

set report [open $out/reports/scan.txt w]
dict for {clock flops} $count {
    puts $report "scan flip-flops on $clock: $flops"
}
puts $report "synchronizer first stages: $first_stages"
close $report
puts [exec cat $out/reports/scan.txt]

write_db $out/scan.odb
