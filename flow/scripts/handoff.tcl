source flow/scripts/common.tcl

# Views for chip integration, from the final database, one corner a session: with both corners
# loaded the fast view gets the slow corner's clock-to-output and hides hold at the level above.
#   MODE=spef                the corner's parasitics, chert_ct_CORNER.spef
#   MODE=func STEP=sdf       the block's delays as the model is to hold them, work/func_CORNER.sdf
#   MODE=func STEP=model     the corner's Liberty pair; at the slow corner also the abstract LEF
#                            (without antenna data) and the func SDC
#   MODE=shift STEP=sdf      the same in shift
#   MODE=shift STEP=model    the corner's shift Liberty pair; at the slow corner also the shift SDC
#   MODE=netlist             the netlist with supply pins, the CDL netlist and the scan chains
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set mode $::env(MODE)
set step [expr {[info exists ::env(STEP)] ? $::env(STEP) : ""}]
set handoff $::env(HANDOFF)
file mkdir $handoff/work

# Sign-off's extraction corners. It extracts once with the kit's nominal rules (IHP_rcx_patterns.rules,
# the same file as the flow's rcx_patterns.rules, so its typical SPEF is final.spef but for the date)
# and gives the slow corner (max RC) 1.12 and the fast corner (min RC) 0.88 times the capacitance,
# resistance unchanged. It writes the factor into *C_UNIT; here the values themselves are scaled
# and *C_UNIT stays 1 PF, which every reader takes (scale_spef, kit(capacitance_scale)).

if {$mode eq "spef"} {
    scale_spef $out/final.spef $handoff/chert_ct_$corner.spef [dict get $kit(capacitance_scale) $corner]
    exit
}

foreach lib [concat [list $kit(${corner}_lib)] $kit(macro_${corner}_libs)] {
    read_liberty $lib
}
read_db $out/final.odb

# the text of a file, and a file written
proc slurp {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    return $text
}

proc spill {file text} {
    set handle [open $file w]
    puts -nonewline $handle $text
    close $handle
}

# the supply nets, for the model's pg_pins and the netlists
proc supplies {} {
    set found {}
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND} && [llength [$net getBTerms]]} {
            dict set found [$net getName] [$net getSigType]
        }
    }
    return $found
}

# pin names of each subcircuit in the kit's CDL files, buses written A<3> as the kit writes them
proc cdl_pins {files} {
    set found {}
    foreach file $files {
        set handle [open $file]
        set text [string map {"\n+" " "} [read $handle]]
        close $handle
        foreach {all name pins} [regexp -all -inline -line {^\.SUBCKT\s+(\S+)\s+([^\n]*)$} $text] {
            dict set found $name [regsub -all {\s+} [string trim $pins] " "]
        }
    }
    return $found
}

if {$mode eq "netlist"} {
    set supply_nets [supplies]
    if {[lsort [dict keys $supply_nets]] ne {VDD VSS}} {
        error "supply nets [dict keys $supply_nets], VDD and VSS expected"
    }

    # every cell and macro must have each supply pin on a supply net before it is written
    set unpowered {}
    set instances {}
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $fill(cells)} continue
        lappend instances $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set net [[$inst findITerm [$mterm getName]] getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
                lappend unpowered "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $unpowered]} {
        error "[llength $unpowered] supply pins on no supply net: [lrange $unpowered 0 5]"
    }
    write_verilog -include_pwr_gnd -remove_cells $fill(cells) $handoff/chert_ct_pg.v

    # The CDL netlist for chip LVS. Each instance lists its nets in the order of its master's
    # subcircuit in the kit's CDL, and the block's own subcircuit has its pins in the LEF's order,
    # since LVS at the chip matches a black-boxed block by position.
    set cdl_files [concat [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/*.cdl] \
        [lmap macro $kit(macros) { string cat $kit(srams)/cdl/$macro.cdl }]]
    set subcircuits [cdl_pins $cdl_files]
    set handle [open $handoff/chert_ct.lef]
    set lef [read $handle]
    close $handle
    set ports [lmap {all name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} $lef] { set name }]
    set bterms [lsort [lmap bterm [[block] getBTerms] { $bterm getName }]]
    if {[lsort $ports] ne $bterms} {
        error "chert_ct.lef pins differ from the block's ports"
    }
    set unconnected 0
    set handle [open $handoff/chert_ct.cdl w]
    puts $handle "* chert_ct, [llength $instances] instances, fill cells left out; cells and SRAMs by the kit's CDL"
    # long lines go on in continuation lines
    proc cdl_line {handle words} {
        set line ""
        foreach word $words {
            if {[string length $line] + [string length $word] > 120 && $line ni {"" "+"}} {
                puts $handle $line
                set line "+"
            }
            append line [expr {$line eq "" ? "" : " "}] $word
        }
        puts $handle $line
    }
    cdl_line $handle [list .SUBCKT chert_ct {*}$ports]
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $instances] {
        set master [[$inst getMaster] getName]
        if {![dict exists $subcircuits $master]} {
            error "no subcircuit $master in the kit's CDL"
        }
        set nets {}
        foreach pin [dict get $subcircuits $master] {
            set name [regsub {<(\d+)>$} $pin {[\1]}]
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL"} {
                error "$master has no pin $name for its subcircuit pin $pin"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend nets UNCONNECTED_[incr unconnected]
            } else {
                lappend nets [string map {\\ ""} [$net getName]]
            }
        }
        cdl_line $handle [list "X[string map {\\ ""} [$inst getName]]" {*}$nets $master]
    }
    puts $handle ".ENDS chert_ct"
    close $handle

    # Scan chains, traced on the database from each scan_in through the scan data pins to its
    # scan_out. A link may pass buffers and inverters (hold repair puts delay cells on it).
    set ::clock_tree_built 1
    read_constraints flow/sdc/shift.sdc
    proc scan_loads {net} {
        global scan
        set found {}
        set queue [list [list $net 0]]
        while {[llength $queue]} {
            set queue [lassign $queue entry]
            lassign $entry net inverted
            foreach bterm [$net getBTerms] {
                if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match sg13g2_sdf* $master]} {
                    if {[[$iterm getMTerm] getName] eq $scan(data_pin)} { lappend found [list flop $inst $inverted] }
                } elseif {[regexp {^sg13g2_(buf|dlygate4sd\d|inv)_} $master]} {
                    set output [lindex [lmap other [$inst getITerms] {
                        if {[$other isOutputSignal]} { set other } else continue }] 0]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] [expr {$inverted ^ [string match sg13g2_inv_* $master]}]]
                    }
                }
            }
        }
        return $found
    }
    set values {}
    foreach port {scan_en test_mode} {
        dict set values shift $port [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    }
    dict set values capture scan_en [expr {1 - [dict get $values shift scan_en]}]
    dict set values capture test_mode [dict get $values shift test_mode]
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [string map {\\ ""} [get_full_name [$pin instance]]] $pin
    }
    set handle [open $handoff/chert_ct_scan.txt w]
    foreach name {shift capture} {
        puts $handle "mode $name [join [dict get $values $name]] rst_n 1 ring_rst_n 1"
    }
    for {set index 0} {[[block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set flops {}
        set links [scan_loads [[[block] findBTerm "scan_in\[$index\]"] getNet]]
        set inversions 0
        while {1} {
            if {[llength $links] != 1} {
                error "chain $index forks or stops after [llength $flops] flip-flops: $links"
            }
            lassign [lindex $links 0] kind target inverted
            incr inversions $inverted
            if {$kind eq "port"} break
            lappend flops $target
            set links [scan_loads [[$target findITerm Q] getNet]]
        }
        if {$target ne "scan_out\[$index\]"} {
            error "chain $index ends at $target"
        }
        set clocks {}
        foreach flop $flops {
            set pin [dict get $clock_pins [string map {\\ ""} [$flop getName]]]
            set vertex [lindex [$pin vertices] 0]
            foreach clock [get_property $pin clocks] {
                set edge [expr {[dict exists [::clock_arrival::at_vertex $vertex rise 1] [get_name $clock]] ? "rising" : "falling"}]
                dict set clocks "[get_name $clock] $edge" 1
            }
        }
        if {[dict size $clocks] != 1} {
            error "chain $index is clocked by [dict keys $clocks]"
        }
        lassign [lindex [dict keys $clocks] 0] clock edge
        puts $handle "chain $index clock $clock edge $edge length [llength $flops] in scan_in\[$index\] out $target inversions $inversions"
        foreach flop $flops {
            puts $handle "  [string map {\\\[ \[ \\\] \]} [$flop getName]]"
        }
    }
    close $handle
    exit
}

# the session as sign-off times the corner: libraries, database, the corner's parasitics, and then
# the SDC, so that the port budgets count from the register nearest the mean clock arrival on the
# extracted wires (write_sdc names that register)
read_spef $handoff/chert_ct_$corner.spef
set ::clock_tree_built 1

# The model is written without the ports' driving cells, since the level above times its own
# drivers into the model's pin capacitance. set_drive 0 does not take a driving cell back (the
# delay calculator prefers the cell), so the SDC's driving cells are held back while it is read.
# For the delays the output loads are held back too: set_load 0 after the SDC leaves the load in
# the extracted nets' reduced models, and the delays kept it.
set driving_cells {}
rename set_driving_cell set_driving_cell_now
proc set_driving_cell {args} { lappend ::driving_cells $args }
if {$step eq "sdf"} {
    rename set_load set_load_now
    proc set_load {args} {}
}
read_constraints flow/sdc/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_now set_driving_cell
if {$step eq "sdf"} {
    rename set_load {}
    rename set_load_now set_load
}

# scan_en and test_mode are held by case analysis in both modes. In shift they are left free for
# the model, which then carries their arcs to the clocks; a superset of paths can only make an arc
# more pessimistic.
set held {}
if {$mode eq "shift"} {
    foreach port {scan_en test_mode} {
        dict set held $port [sta::pin_case_logic_value [sta::get_port_pin_error port [get_ports $port]]]
    }
    unset_case_analysis [get_ports [dict keys $held]]
}

# The block's delays for the model, written in a session of their own. Every delay is taken with
# the SDC's driving cells, so that the first cell behind each port sees the slew that flat timing
# gives it, but the wires from the input ports are taken without them: OpenSTA writes a driving
# cell's own delay into the port's INTERCONNECT, and the level above adds its own driver again.
# The outputs have no load, since write_timing_model adds the load that the level above puts on
# an output.
if {$step eq "sdf"} {
    set ideal $handoff/work/${mode}_$corner.ideal.sdf
    set driven $handoff/work/${mode}_$corner.driven.sdf
    write_sdf -digits 6 -no_timestamp -no_version $ideal
    foreach command $driving_cells {
        set_driving_cell {*}$command
    }
    write_sdf -digits 6 -no_timestamp -no_version $driven

    set port_wires {}
    foreach line [split [slurp $ideal] \n] {
        if {[regexp {^\s*\(INTERCONNECT ([^/\s]+) (\S+) } $line -> from to]} {
            dict set port_wires "$from $to" $line
        }
    }
    set in [open $driven]
    set out [open $handoff/work/${mode}_$corner.sdf w]
    set replaced 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\s*\(INTERCONNECT ([^/\s]+) (\S+) } $line -> from to]} {
            if {![dict exists $port_wires "$from $to"]} {
                error "no wire from $from to $to without the driving cells"
            }
            set line [dict get $port_wires "$from $to"]
            incr replaced
        }
        puts $out $line
    }
    close $in
    close $out
    if {$replaced != [dict size $port_wires]} {
        error "$replaced of [dict size $port_wires] port wires replaced"
    }
    file delete $ideal $driven
    exit
}

# the SDC's derates, {cell {early late} net {early late}}; any other form stops the hand-off
proc derates {file} {
    write_sdc -digits 6 $file
    set handle [open $file]
    set text [read $handle]
    close $handle
    file delete $file
    set found {cell {1.0 1.0} net {1.0 1.0}}
    foreach line [split $text \n] {
        if {![string match "set_timing_derate *" $line]} continue
        if {![regexp {^set_timing_derate(?:\s+-(cell|net)_delay)?\s+-(early|late)\s+([\d.]+)$} $line -> kind side value]} {
            error "a derate the model cannot carry: $line"
        }
        set index [expr {$side eq "early" ? 0 : 1}]
        foreach type [expr {$kind eq "" ? {cell net} : $kind}] {
            dict set found $type [lreplace [dict get $found $type] $index $index $value]
        }
    }
    return $found
}

# The SDF with its delays derated, and with early set the late delays the early ones too. Its
# timing checks stay as written, since they hold the setup and hold times at the slews that the
# SDC's drivers give. The model session's own checks are taken at the slews of ports without
# drivers, which makes the setup arc of an input straight into a register optimistic.
proc derate_sdf {source target derates early} {
    set in [open $source]
    set out [open $target w]
    set pattern {\(([-\d.eE]*):([-\d.eE]*):([-\d.eE]*)\)}
    while {[gets $in line] >= 0} {
        if {[string match *(IOPATH* $line]} {
            lassign [dict get $derates cell] factor_early factor_late
        } elseif {[string match *(INTERCONNECT* $line]} {
            lassign [dict get $derates net] factor_early factor_late
        } else {
            puts $out $line
            continue
        }
        set text ""
        set at 0
        foreach {whole low typical high} [regexp -all -inline -indices $pattern $line] {
            append text [string range $line $at [expr {[lindex $whole 0] - 1}]]
            set low [string range $line {*}$low]
            set high [string range $line {*}$high]
            if {$low ne ""} { set low [format %.6f [expr {$low * $factor_early}]] }
            if {$early} {
                set high $low
            } elseif {$high ne ""} {
                set high [format %.6f [expr {$high * $factor_late}]]
            }
            append text "(${low}::${high})"
            set at [expr {[lindex $whole 1] + 1}]
        }
        puts $out "$text[string range $line $at end]"
    }
    close $in
    close $out
}

# every timing group of a pin's text, keyed by related pin and timing type
proc timing_groups {text} {
    set found {}
    set at 0
    while {[regexp -indices -start $at {\n(\s*)timing\s*\(\s*\)\s*\{} $text whole]} {
        set depth 0
        set end -1
        for {set index [lindex $whole 1]} {$index < [string length $text]} {incr index} {
            set char [string index $text $index]
            if {$char eq "\{"} { incr depth }
            if {$char eq "\}" && [incr depth -1] == 0} { set end $index; break }
        }
        set group [string range $text [lindex $whole 0] $end]
        set related ""
        set type ""
        regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $group -> related
        regexp {timing_type\s*:\s*"?(\w+)"?\s*;} $group -> type
        lappend found [list [lindex $whole 0] $end $related $type]
        set at [expr {$end + 1}]
    }
    return $found
}

# each pin group's body by name, buses' bits included
proc pin_groups {text} {
    set found {}
    foreach {whole name} [regexp -all -inline -indices {\n\s*pin\s*\(\s*"?([^"\)]+)"?\s*\)\s*\{} $text] {
        lappend found [list $whole $name]
    }
    return $found
}

# The clock-to-output tables with their load-dependent part derated. write_timing_model adds the
# driver's Liberty delay from the model's pin load to each load of the table, without the SDC's
# derates, which left output hold up to 0.012 ns optimistic at the slow corner; the increment over
# the value at the pin's own capacitance is scaled here by the cell derate of the model's side.
proc derate_loads {text factor} {
    set edited ""
    set at 0
    set starts [pin_groups $text]
    foreach match $starts next [lrange $starts 1 end] {
        set begin [lindex $match 0 0]
        set end [expr {$next eq "" ? [string length $text] : [lindex $next 0 0]}]
        set body [string range $text $begin [expr {$end - 1}]]
        if {![regexp {capacitance\s*:\s*([\d.eE+-]+)\s*;} $body -> load]} {
            error "pin [string range $text {*}[lindex $match 1]] has no capacitance"
        }
        set new ""
        set from 0
        foreach group [timing_groups $body] {
            lassign $group first last related type
            if {$type ni {rising_edge falling_edge}} continue
            set arc [string range $body $first $last]
            foreach table {cell_rise cell_fall} {
                set pattern "($table\\(\\w+\\)\\s*\[\{\]\\s*index_1\\(\"(\[^\"\]*)\"\\);\\s*values\\(\")(\[^\"\]*)(\")"
                if {![regexp $pattern $arc whole head index values tail]} {
                    error "a $type arc without a $table table of load"
                }
                set index [lmap value [split $index ,] { string trim $value }]
                set values [lmap value [split $values ,] { string trim $value }]
                set base [lindex $values 0]
                foreach low [lrange $index 0 end-1] high [lrange $index 1 end] lower [lrange $values 0 end-1] upper [lrange $values 1 end] {
                    if {$load >= $low && $load <= $high} {
                        set base [expr {$lower + ($upper - $lower) * ($load - $low) / ($high - $low)}]
                    }
                }
                set scaled [lmap value $values { format %.5f [expr {$base + $factor * ($value - $base)}] }]
                set arc [string map [list $whole "$head[join $scaled ,]$tail"] $arc]
            }
            append new [string range $body $from [expr {$first - 1}]] $arc
            set from [expr {$last + 1}]
        }
        append edited [string range $text $at [expr {$begin - 1}]] $new [string range $body $from end]
        set at $end
    }
    append edited [string range $text $at end]
    return $edited
}

# The Liberty pair of the corner and mode. write_timing_model sets every derate aside while it
# times the block, so the block's delays are annotated from the SDF, scaled by the SDC's derates.
# It also writes each clock-to-output arc from the latest arrival, which the level above takes for
# hold as well, so that output hold was up to 0.446 ns optimistic. The pair therefore has a late
# model (late delays, for setup) and an early model (every delay early), and the level above reads
# them as its max and min library. Its hold arcs are margins of the late clock against early data,
# so the early model takes its input arcs from the late one and only its clock-to-output arcs from
# its own run: this script writes that early file by putting those groups of the early run into
# the late model's text. Supply pins become pg_pins with the corner's voltage, and the area is the
# outline's.
proc write_model {corner mode name} {
    global handoff
    set file $handoff/$name.lib
    set derates [derates $file.sdc]
    foreach kind {late early} {
        derate_sdf $handoff/work/${mode}_$corner.sdf $handoff/work/$name.$kind.sdf $derates [expr {$kind eq "early"}]
        read_sdf $handoff/work/$name.$kind.sdf
        unset_timing_derate
        write_timing_model -library_name ${name}_$kind -cell_name chert_ct $handoff/work/$name.$kind.raw
        dict for {type sides} $derates {
            lassign $sides early late
            set_timing_derate -early -${type}_delay $early
            set_timing_derate -late -${type}_delay $late
        }
        file delete $handoff/work/$name.$kind.sdf
    }

    set text [slurp $handoff/work/$name.late.raw]
    set early_text [slurp $handoff/work/$name.early.raw]
    if {![regexp {nom_voltage\s*:\s*([\d.]+)} $text -> voltage]} {
        error "$name.late.raw: no nom_voltage"
    }
    set die [[block] getDieArea]
    set area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
    if {![regsub {(\n\s*cell \("chert_ct"\) \{\n\s*area : )[\d.]+} $text "\\1$area" text]} {
        error "$name.late.raw: no area of cell chert_ct"
    }
    set maps ""
    dict for {net type} [supplies] {
        set kind [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
        set level [expr {$type eq "POWER" ? $voltage : 0.0}]
        append maps "  voltage_map ($net, $level);\n"
        set pin "pin\\(\"$net\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[\\d.\]+;\n\\s*\\}"
        if {![regsub $pin $text "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $kind;\n    }" text]} {
            error "$name.late.raw: no pin $net as written by write_timing_model"
        }
    }
    if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$maps" text]} {
        error "$name.late.raw: no nom_voltage line"
    }

    # the early model: the late text with each output's clock-to-output groups from the early run
    set early_arcs {}
    set starts [pin_groups $early_text]
    foreach match $starts next [lrange $starts 1 end] {
        set pin [string range $early_text {*}[lindex $match 1]]
        set body [string range $early_text [lindex $match 0 0] [expr {$next eq "" ? [string length $early_text] : [lindex $next 0 0]}]]
        foreach group [timing_groups $body] {
            lassign $group first last related type
            if {$type in {rising_edge falling_edge}} {
                dict set early_arcs "$pin $related $type" [string range $body $first $last]
            }
        }
    }
    set edited ""
    set at 0
    set replaced 0
    set starts [pin_groups $text]
    foreach match $starts next [lrange $starts 1 end] {
        set pin [string range $text {*}[lindex $match 1]]
        set begin [lindex $match 0 0]
        set end [expr {$next eq "" ? [string length $text] : [lindex $next 0 0]}]
        set body [string range $text $begin [expr {$end - 1}]]
        set new ""
        set from 0
        foreach group [timing_groups $body] {
            lassign $group first last related type
            if {$type ni {rising_edge falling_edge}} continue
            if {![dict exists $early_arcs "$pin $related $type"]} {
                error "$name: the early run has no $type arc from $related to $pin"
            }
            append new [string range $body $from [expr {$first - 1}]] [dict get $early_arcs "$pin $related $type"]
            set from [expr {$last + 1}]
            incr replaced
        }
        append edited [string range $text $at [expr {$begin - 1}]] $new [string range $body $from end]
        set at $end
    }
    append edited [string range $text $at end]
    if {!$replaced || $replaced != [dict size $early_arcs]} {
        error "$name: $replaced clock-to-output arcs replaced of [dict size $early_arcs] in the early run"
    }
    regsub {library\s*\(\s*"?[\w]+"?\s*\)} $edited "library (${name}_min)" edited
    lassign [dict get $derates cell] early late
    spill $handoff/${name}_min.lib [derate_loads $edited $early]
    regsub {library\s*\(\s*"?[\w]+"?\s*\)} $text "library ($name)" text
    spill $file [derate_loads $text $late]
    file delete $handoff/work/$name.late.raw $handoff/work/$name.early.raw
}

# the abstract, pins cut out of the obstructions
proc write_abstract {file} {
    write_abstract_lef -bloat_occupied_layers $file.raw
    set text [slurp $file.raw]
    if {![regexp {\n  OBS\n.*?\n  END\n} $text obs]} {
        error "$file.raw: no OBS section"
    }
    set text [string map [list $obs "\n[obstructions [lmap line [regexp -all -inline {LAYER \S+} $obs] { lindex $line 1 }]]"] $text]
    spill $file $text
    file delete $file.raw
}

# a length in database units as LEF microns, exact and without trailing zeros
proc microns {dbu} {
    set text [format %.4f [um $dbu]]
    regsub {\.?0+$} $text "" text
    return $text
}

# rects less one rect, each {xl yl xh yh}, in pieces left, right, below and above it
proc subtract {rects cut} {
    lassign $cut cxl cyl cxh cyh
    set pieces {}
    foreach rect $rects {
        lassign $rect xl yl xh yh
        if {$cxl >= $xh || $cxh <= $xl || $cyl >= $yh || $cyh <= $yl} {
            lappend pieces $rect
            continue
        }
        if {$cxl > $xl} { lappend pieces [list $xl $yl $cxl $yh] }
        if {$cxh < $xh} { lappend pieces [list $cxh $yl $xh $yh] }
        set mxl [expr {max($xl, $cxl)}]
        set mxh [expr {min($xh, $cxh)}]
        if {$cyl > $yl} { lappend pieces [list $mxl $yl $mxh $cyl] }
        if {$cyh < $yh} { lappend pieces [list $mxl $cyh $mxh $yh] }
    }
    return $pieces
}

# The obstruction of each layer that write_abstract_lef blocks whole: the outline, less each signal
# pin on that layer grown by the layer's minimum spacing, so that a router at the level above can
# reach a pin from outside without meeting the obstruction. The supply pins' layer (TopMetal1) gets
# none: it holds nothing but the straps, and every strap is a supply pin. Another supply shape on
# that layer stops the hand-off, since the abstract would hide it; signal routing ends at Metal5.
proc obstructions {layers} {
    set die [[block] getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set pin_layers {}
    set pins {}
    foreach bterm [[block] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$bterm getSigType] in {POWER GROUND}} {
                    dict set pin_layers $layer 1
                } else {
                    dict lappend pins $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set supply_layers [dict keys $pin_layers]
    foreach net [[block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            set pin_boxes [lmap box [concat {*}[lmap bpin [concat {*}[lmap bterm [$net getBTerms] { $bterm getBPins }]] { $bpin getBoxes }]] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} continue
                    set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    if {$shape ni $pin_boxes} {
                        error "[$net getName] has a shape on [lindex $shape 0] that is no pin: $shape"
                    }
                }
            }
        }
    }
    set text "  OBS\n"
    foreach layer $layers {
        if {$layer in $supply_layers} continue
        set rects [list $outline]
        if {[dict exists $pins $layer]} {
            set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
            foreach pin [dict get $pins $layer] {
                lassign $pin xl yl xh yh
                set rects [subtract $rects [list [expr {max([lindex $outline 0], $xl - $spacing)}] \
                    [expr {max([lindex $outline 1], $yl - $spacing)}] \
                    [expr {min([lindex $outline 2], $xh + $spacing)}] \
                    [expr {min([lindex $outline 3], $yh + $spacing)}]]]
            }
        }
        append text "    LAYER $layer ;\n"
        foreach rect $rects {
            append text "      RECT [join [lmap value $rect { microns $value }]] ;\n"
        }
    }
    append text "  END\n"
    return $text
}

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract $handoff/work/chert_ct_abstract.lef
}
write_model $corner $mode [expr {$mode eq "func" ? "chert_ct_$corner" : "chert_ct_shift_$corner"}]

# the mode's SDC as it was read
if {$corner eq "slow"} {
    foreach command $driving_cells {
        set_driving_cell {*}$command
    }
    dict for {port value} $held {
        set_case_analysis $value [get_ports $port]
    }
    write_sdc -digits 4 $handoff/chert_ct_$mode.sdc
}
