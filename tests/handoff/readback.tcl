# One timing session of the hand-off read-back, started by readback.py. Facts go out as lines
#   FACT name value...
# and anything that stops the session is an error, which readback.py takes as a failed check.
#
#   STEP=flat     the final database, the corner's SPEF and the written SDC of MODE (OpenROAD)
#   STEP=netlist  the hand-off netlist, the corner's SPEF and the written SDC, no database (sta)
#   STEP=model    the abstract LEF and the corner's Liberty pair (LATE as max library, EARLY as
#                 min library) in a one-instance wrapper, timed with the written SDC as
#                 readback.py rewrote it for the wrapper (OpenROAD)
# CORNER (slow or fast), VIEWS, DB, WRAPPER, SDC, MODE, LATE and EARLY name the inputs.

source flow/config.tcl
set step $::env(STEP)
set corner $::env(CORNER)
set views $::env(VIEWS)
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
if {[info commands set_thread_count] ne ""} {
    set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
}

proc fact {args} {
    puts "FACT [join $args]"
}

# the text a command prints, in OpenROAD and in sta alike
proc capture {command} {
    if {[info commands tee] ne ""} {
        tee -variable messages -quiet [list uplevel #0 $command]
    } else {
        sta::redirect_string_begin
        catch {uplevel #0 $command} result options
        set messages [sta::redirect_string_end]
        if {[dict get $options -code]} { error $result }
    }
    return $messages
}

# an SDC read with any STA warning, such as a name that matches nothing, fails
proc read_sdc_clean {file} {
    set messages [capture [list read_sdc $file]]
    puts $messages
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $messages]
    fact sdc_warnings [llength $warnings] [file tail $file]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] STA warnings:\n[join $warnings \n]"
    }
}

# drivers without parasitics that drive a load; one that drives nothing (an SRAM's unused read
# data bit) has no wire to annotate
proc annotation {spef} {
    set messages [capture {report_parasitic_annotation -report_unannotated}]
    puts $messages
    if {![regexp {Found \d+ unannotated drivers} $messages]} {
        error "report_parasitic_annotation gave no count for $spef"
    }
    set loaded 0
    set unloaded 0
    foreach line [split $messages \n] {
        if {![regexp {^ (\S+)$} $line -> name]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
            incr loaded
            puts "unannotated with a load: $name"
        } else {
            incr unloaded
        }
    }
    fact unannotated_drivers $loaded [file tail $spef] $unloaded
}

proc corner_libs {corner} {
    global kit
    return [concat [list $kit(${corner}_lib)] $kit(macro_${corner}_libs)]
}

proc um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc ns {seconds} {
    return [format %.4f [expr {$seconds * 1e9}]]
}

# worst slack of the paths from each input to each clock's registers and from each clock's
# registers to each output, max and min, in ns
proc port_slacks {} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [sta::port_direction $port]
        foreach side {max min} {
            set found 0
            foreach clock [all_clocks] {
                if {$direction eq "input"} {
                    set ends [find_timing_paths -from $port -to $clock -path_delay $side -group_path_count 1]
                } else {
                    set ends [find_timing_paths -from $clock -to $port -path_delay $side -group_path_count 1]
                }
                if {[llength $ends]} {
                    fact slack $side $name [get_name $clock] [ns [[lindex $ends 0] slack]]
                    set found 1
                }
            }
            if {!$found} {
                fact slack $side $name - none
            }
        }
    }
}

if {$step eq "flat"} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_db $::env(DB)
    set spef $views/chert_ct_$corner.spef
    read_spef $spef
    annotation $spef
    set ::clock_tree_built 1
    source /opt/signoff/sdc.tcl
    read_sdc_clean $::env(SDC)
    set messages [capture {check_setup -verbose -unconstrained_endpoints}]
    puts $messages
    fact unconstrained_lines [llength [regexp -all -inline {\n\S[^\n]*} "\n[string trim $messages]"]]
    # the shift models leave scan_en and test_mode free, and are compared with flat timing so
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    # the mean clock arrival at the registers, as the SDC's port budgets count it, and each
    # reference pin that write_sdc named, midway between its early and late arrival
    foreach clock {clk ring_clk} {
        fact mean_arrival $clock [format %.4f [mean_clock_arrival $clock]]
    }
    set handle [open $::env(SDC)]
    set text [read $handle]
    close $handle
    foreach name [lsort -unique [lmap {all pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} $text] { set pin }]] {
        set vertex [lindex [[get_pins $name] vertices] 0]
        dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
            dict for {scene seconds} $corners {
                fact reference_arrival $name $clock [ns $seconds]
            }
        }
        foreach side {min max} {
            dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
                lassign $key clock scene edge
                if {$edge eq "rise"} {
                    fact reference_edge $name $clock $side [ns $seconds]
                }
            }
        }
    }
    if {$mode eq "func"} {
        # the registers at the ports: the clock pins of the registers that an input reaches or
        # that reach an output, with their arrival midway between early and late
        set clock_pins {}
        foreach pin [all_registers -clock_pins] {
            dict set clock_pins [get_full_name [$pin instance]] $pin
        }
        set registers {}
        foreach port [all_inputs -no_clocks] {
            foreach pin [get_fanout -from $port -endpoints_only -flat] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $clock_pins $name]} { dict set registers $name 1 }
            }
        }
        foreach port [all_outputs] {
            foreach pin [get_fanin -to $port -startpoints_only -flat] {
                set name [get_full_name [$pin instance]]
                if {[dict exists $clock_pins $name]} { dict set registers $name 1 }
            }
        }
        foreach name [dict keys $registers] {
            set vertex [lindex [[dict get $clock_pins $name] vertices] 0]
            dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
                dict for {scene seconds} $corners {
                    fact port_register $name $clock [ns $seconds]
                }
            }
        }
    }
    port_slacks
    fact done flat $corner $mode
} elseif {$step eq "netlist"} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_verilog $views/chert_ct.v
    link_design chert_ct
    fact instances [llength [get_cells *]]
    fact scan_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *]]
    set spef $views/chert_ct_$corner.spef
    read_spef $spef
    annotation $spef
    set ::clock_tree_built 1
    read_sdc_clean $::env(SDC)
    fact worst_slack max [ns [sta::worst_slack_cmd max]]
    fact worst_slack min [ns [sta::worst_slack_cmd min]]
    fact done netlist $corner $mode
} elseif {$step eq "model"} {
    read_lef $kit(tech_lef)
    read_lef $views/chert_ct.lef
    # the kit's cells, for the SDC's driving cell, as at the level above
    read_liberty $kit(${corner}_lib)
    read_liberty -max $::env(LATE)
    read_liberty -min $::env(EARLY)
    read_verilog $::env(WRAPPER)
    link_design chert_ct_wrapper
    set inst [get_cells u_chert_ct]
    fact model_cell [get_full_name [get_lib_cells -of_objects $inst]]
    # the LEF master as OpenROAD linked it, beside the Liberty cell
    set master [[[ord::get_db_block] findInst u_chert_ct] getMaster]
    fact lef_master [$master getName] [um [$master getWidth]] [um [$master getHeight]]
    foreach mterm [$master getMTerms] {
        fact lef_pin [$mterm getName] [$mterm getSigType] [$mterm getIoType]
    }
    foreach port [get_lib_pins -of_objects [get_lib_cells -of_objects $inst]] {
        fact lib_pin [get_name $port] [sta::liberty_port_direction $port]
    }
    read_sdc_clean $::env(SDC)
    set messages [capture {check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock}]
    puts $messages
    fact unconstrained_lines [llength [regexp -all -inline {\n\S[^\n]*} "\n[string trim $messages]"]]
    # the clocks at the model's clock pins, propagated from the wrapper's ports
    foreach pin {clk ring_clk} {
        set found [get_property [get_pins u_chert_ct/$pin] clocks]
        fact clock_at_pin $pin [lmap clock $found { get_name $clock }] \
            [expr {[llength $found] && [[lindex $found 0] is_propagated]}]
    }
    # the startpoint of each output's path and the endpoint of each input's: the model's pins
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {[sta::port_direction $port] eq "output"} {
            set ends [find_timing_paths -to $port -path_delay max -group_path_count 1]
            if {[llength $ends]} {
                set end [lindex $ends 0]
                set clock [sta::get_property $end startpoint_clock]
                fact output_start $name [get_full_name [sta::get_property $end startpoint]] \
                    [expr {$clock in {NULL ""} ? "-" : [get_name $clock]}]
            }
        }
    }
    port_slacks
    fact done model $corner $mode
} else {
    error "unknown STEP $step"
}
