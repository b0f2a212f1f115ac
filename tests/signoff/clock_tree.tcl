# Clock tree by branch, at the slow and the fast corner in one session. Sign-off's clocks check
# holds the port registers to its own mean; this script measures the rest of the tree against
# that same mean: insertion delay, the part below the coarse gates, each branch's mean,
# single-fanout buffers in series, and each SRAM clock pin against the registers that drive its
# inputs and those that capture its outputs. tests/signoff/README.rst gives the rules.
#
# Inputs from the environment (clock_tree.sh sets them):
#   CHECK_DB            database
#   CHECK_SDC           constraints, flow/sdc/func.sdc
#   CHECK_TABLE         table by branch and by SRAM, one line each for each corner
#   CHECK_FINE_TABLE    table by fine clock gate
#   CHECK_WORK          folder for the extracted SPEF
#   CHECK_SPEF_SLOW, CHECK_SPEF_FAST   SPEF for each corner instead of an extraction
#   CHECK_PARASITICS    "placement" allows an unrouted database, on placement estimates
#   CHECK_SRAM_LEAD_NS  least lead of each SRAM clock pin over its driving registers
#   CHECK_READ_LEAD_NS  least lead of each 512-word SRAM clock pin over its read capture registers
source flow/scripts/common.tcl
set_thread_count 4

set check clock_tree
proc fail {message} {
    puts "FAIL $::check: $message"
    exit 1
}

# limits, in ns
set limit(insertion) 3.0
set limit(below_gate) 2.0
set limit(branch_mean) 0.15
set limit(pure_delay) 1.0
# a single-fanout buffer whose output net spans less than this is a delay cell, and a longer
# one a repeater of the tree's wire
set limit(delay_cell_span_um) 25.0

set corners {slow fast}
# sign-off's spread of the kit's nominal extraction rules (signoff help timing)
set capacitance_scale(slow) 1.12
set capacitance_scale(fast) 0.88
set coarse_pattern u_cg_*.u_icg*
set gated_branches {memory array score filter}
set clk_branches [list root {*}$gated_branches]
set srams {u_live_b0_even u_live_b0_odd u_live_b1_even u_live_b1_odd u_ref_even u_ref_odd u_score}
set sram_clock_pin A_CLK
set sram_inputs {A_ADDR* A_DIN* A_MEN A_WEN A_REN A_BM*}
set sram_outputs {A_DOUT*}
set read_lead_master RM_IHPSG13_1P_512x64_c2_bm_bist

proc env_or {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

proc main {} {
    global design kit corners capacitance_scale limit coarse_pattern gated_branches clk_branches \
        srams sram_clock_pin sram_inputs sram_outputs read_lead_master check
    set database [env_or CHECK_DB ""]
    set sdc [env_or CHECK_SDC flow/sdc/func.sdc]
    set table [env_or CHECK_TABLE ""]
    set fine_table [env_or CHECK_FINE_TABLE ""]
    set work [env_or CHECK_WORK ""]
    set required_lead [env_or CHECK_SRAM_LEAD_NS 0.0]
    set required_read_lead [env_or CHECK_READ_LEAD_NS 0.0]
    foreach {name value} [list CHECK_DB $database CHECK_TABLE $table CHECK_FINE_TABLE $fine_table CHECK_WORK $work] {
        if {$value eq ""} { fail "$name is not set" }
    }
    foreach file [list $database $sdc] {
        if {![file isfile $file] || [file size $file] == 0} { fail "missing $file" }
    }
    if {![string is double -strict $required_lead]} {
        fail "CHECK_SRAM_LEAD_NS is no number: $required_lead"
    }
    if {![string is double -strict $required_read_lead]} {
        fail "CHECK_READ_LEAD_NS is no number: $required_read_lead"
    }

    read_db $database
    read_corners

    # parasitics before the SDC, as sign-off reads them, since the SDC takes the mean arrival
    set slow_spef [env_or CHECK_SPEF_SLOW ""]
    set fast_spef [env_or CHECK_SPEF_FAST ""]
    set routed 0
    foreach net [[block] getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$slow_spef ne "" || $fast_spef ne ""} {
        foreach file [list $slow_spef $fast_spef] {
            if {$file eq "" || ![file isfile $file]} { fail "CHECK_SPEF_SLOW and CHECK_SPEF_FAST must both name a SPEF" }
        }
        read_spef -corner slow $slow_spef
        read_spef -corner fast $fast_spef
        set parasitics "SPEF $slow_spef and $fast_spef"
    } elseif {$routed} {
        # the flow's extraction (final_report.tcl), with the kit's nominal rules, and each corner
        # given sign-off's spread of the capacitance
        set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
        if {![file isfile $rules]} { fail "missing $rules" }
        file mkdir $work
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules
        write_spef $work/clock_tree.spef
        foreach corner $corners {
            set scaled $work/clock_tree.$corner.spef
            exec sed "1,40s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance_scale($corner) PF/" $work/clock_tree.spef > $scaled
            if {[catch {exec grep -m 1 -x "\\*C_UNIT $capacitance_scale($corner) PF" $scaled}]} {
                fail "no *C_UNIT 1 PF line in the head of $work/clock_tree.spef"
            }
            read_spef -corner $corner $scaled
            file delete $scaled
        }
        file delete $work/clock_tree.spef
        set parasitics "extracted ([file tail $rules], C x$capacitance_scale(slow) slow, x$capacitance_scale(fast) fast)"
    } elseif {[env_or CHECK_PARASITICS ""] eq "placement"} {
        set_wire_parasitics
        estimate_parasitics -placement
        set parasitics "placement estimate"
    } else {
        fail "$database has no routing to extract, and no SPEF was given"
    }

    set ::clock_tree_built 1
    read_constraints $sdc
    foreach clock [all_clocks] {
        if {![$clock is_propagated]} { fail "[get_name $clock] is not propagated after $sdc" }
    }
    sta::set_analysis_type_cmd on_chip_variation

    # every register clock pin's arrival as sign-off takes it: the active edge, midway between
    # early and late, macros and clock gates left out
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    foreach clock [list $design(core_clock) $design(ring_clock)] {
        if {![dict exists $latencies $clock] || ![dict size [dict get $latencies $clock]]} {
            fail "no register found on $clock"
        }
    }

    # a built tree: no clock port drives registers itself
    foreach clock [list $design(core_clock) $design(ring_clock)] {
        set net [[[block] findBTerm $clock] getNet]
        set direct 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|dlygate|inv|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
                incr direct
            }
        }
        if {$direct > 1} { fail "the $clock port drives $direct clock pins with no tree between" }
    }

    # coarse gates
    set ::coarse {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ne $kit(clock_gate) || ![string match $coarse_pattern [$inst getName]]} continue
        if {![regexp {^u_cg_([a-z]+)\.} [$inst getName] -> name] || $name ni $gated_branches} {
            fail "coarse gate [$inst getName] names no known branch"
        }
        if {[dict exists $::coarse $name]} { fail "two coarse gates on the $name branch" }
        dict set ::coarse $name [$inst getName]
    }
    foreach name $gated_branches {
        if {![dict exists $::coarse $name]} { fail "no coarse gate ($coarse_pattern, $kit(clock_gate)) for the $name branch" }
    }

    # sinks by branch: flip-flops from sign-off's list, SRAM clock pins from the macros
    array set arrival {}
    set sinks {}
    foreach clock [list $design(core_clock) $design(ring_clock)] {
        dict for {pin times} [dict get $latencies $clock] {
            set name [get_full_name $pin]
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "$name has no net" }
            set info [climb [$iterm getNet]]
            set branch [dict get $info branch]
            if {($clock eq $design(core_clock) && $branch ni $clk_branches)
                || ($clock eq $design(ring_clock) && $branch ne "ring")} {
                fail "$name on $clock is reached through [dict get $info branch] ([dict get $info why])"
            }
            foreach corner $corners {
                if {![dict exists $times $corner]} { fail "no $corner arrival at $name" }
                set arrival($name,$corner) [expr {1e9 * [dict get $times $corner]}]
            }
            dict set sinks $name [dict create clock $clock info $info kind register]
        }
    }
    set sram_pins {}
    foreach sram $srams {
        set found {}
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] isBlock] && [string match "$sram.*" [$inst getName]]} { lappend found $inst }
        }
        if {[llength $found] != 1} { fail "[llength $found] macros match $sram.*, 1 expected" }
        set inst [lindex $found 0]
        set iterm [$inst findITerm $sram_clock_pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[$inst getName]/$sram_clock_pin is not connected" }
        set info [climb [$iterm getNet]]
        if {[dict get $info branch] ni $clk_branches} {
            fail "[$inst getName]/$sram_clock_pin is reached through [dict get $info branch] ([dict get $info why])"
        }
        set name "[$inst getName]/$sram_clock_pin"
        set times [tree_arrival $name [dict get $info parity]]
        foreach corner $corners { set arrival($name,$corner) [dict get $times $corner] }
        dict set sinks $name [dict create clock $design(core_clock) info $info kind macro]
        lappend sram_pins $sram [$inst getName] $name
    }

    # every net of the tree carries parasitics
    tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        fail "report_parasitic_annotation gave no count of unannotated drivers"
    }
    set tree_drivers {}
    foreach net [dict keys $::climbed] {
        set driver [net_driver [[block] findNet $net]]
        if {$driver ne ""} { dict set tree_drivers "[[$driver getInst] getName]/[[$driver getMTerm] getName]" 1 }
    }
    foreach line [split $annotation \n] {
        set line [string trim $line]
        if {[dict exists $tree_drivers $line]} { fail "clock tree driver $line has no parasitics" }
    }

    # sign-off's own mean of each clock, as the check cross-reads it
    foreach clock [list $design(core_clock) $design(ring_clock)] {
        foreach corner $corners {
            set values {}
            dict for {name sink} $sinks {
                if {[dict get $sink clock] eq $clock && [dict get $sink kind] eq "register"} { lappend values $arrival($name,$corner) }
            }
            set all_mean($clock,$corner) [mean $values]
            set signoff_mean [mean_clock_arrival $clock $corner]
            if {abs($signoff_mean - $all_mean($clock,$corner)) > 1e-6} {
                fail [format "%s %s mean %.6f ns differs from sign-off's mean_clock_arrival %.6f ns" \
                    $corner $clock $all_mean($clock,$corner) $signoff_mean]
            }
        }
    }

    # figures by branch and corner. Each limit keeps its worst figure, and each miss a line.
    set misses {}
    foreach kind {insertion below_gate branch_mean pure_delay sram_lead read_lead sram_hold} {
        set worst($kind) {}
        set missed($kind) 0
    }
    set lines {}
    lappend lines [format "%-6s %-8s %5s %4s %7s %7s %7s %7s %8s %7s %8s %7s %5s %7s %5s  %s" corner branch regs srams \
        min_ns mean_ns max_ns skew_ns off_ns ins_ns below_ns pure_ns cells run_ns run "worst insertion at; most pure delay at"]
    foreach corner $corners {
        set mean_clk $all_mean($design(core_clock),$corner)
        set values {}
        dict for {name sink} $sinks {
            if {[dict get $sink clock] eq $design(core_clock) && [dict get $sink kind] eq "register"} { lappend values $arrival($name,$corner) }
        }
        lappend lines [format "%-6s %-8s %5d %4s %7.3f %7.3f %7.3f %7.3f %8s %7s %8s %7s %5s %7s %5s  %s" $corner all_clk \
            [llength $values] - [min $values] $mean_clk [max $values] [expr {[max $values] - [min $values]}] \
            - - - - - - - "sign-off's mean"]
        foreach branch [list {*}$clk_branches ring] {
            set regs {}
            set macros {}
            set insertion {-1 ""}
            set below {-1 ""}
            set pure {-1 "" 0}
            set run {-1 0}
            set gate_arrival ""
            if {$branch in $gated_branches} {
                set gate [dict get $::coarse $branch]
                set gate_arrival [dict get [tree_arrival $gate/CLK [dict get [climb [[[[block] findInst $gate] findITerm CLK] getNet]] parity]] $corner]
            }
            dict for {name sink} $sinks {
                set info [dict get $sink info]
                if {[dict get $info branch] ne $branch} continue
                set value $arrival($name,$corner)
                if {[dict get $sink kind] eq "register"} { lappend regs $value } else { lappend macros $name }
                if {$value > [lindex $insertion 0]} { set insertion [list $value $name] }
                if {$gate_arrival ne "" && $value - $gate_arrival > [lindex $below 0]} { set below [list [expr {$value - $gate_arrival}] $name] }
                if {[dict get $info pure $corner] > [lindex $pure 0]} { set pure [list [dict get $info pure $corner] $name [dict get $info cells]] }
                if {[dict get $info run_delay $corner] > [lindex $run 0]} { set run [list [dict get $info run_delay $corner] [dict get $info run_cells]] }
            }
            if {![llength $regs]} {
                fail "no register on the $branch branch"
            }
            set branch_mean [mean $regs]
            set off -
            if {$branch ne "ring"} { set off [format %+.3f [expr {$branch_mean - $mean_clk}]] }
            set below_text -
            if {$gate_arrival ne ""} { set below_text [format %.3f [lindex $below 0]] }
            if {$branch ne "ring"} {
                if {$corner eq "slow"} {
                    judge insertion [lindex $insertion 0] $limit(insertion) "$corner $branch" \
                        [format "%s %s insertion %.3f ns at %s, limit %.1f" $corner $branch {*}$insertion $limit(insertion)]
                }
                if {$corner eq "slow" && $gate_arrival ne ""} {
                    judge below_gate [lindex $below 0] $limit(below_gate) "$corner $branch" \
                        [format "%s %s below the coarse gate %.3f ns at %s, limit %.1f" $corner $branch {*}$below $limit(below_gate)]
                }
                judge branch_mean [expr {abs($branch_mean - $mean_clk)}] $limit(branch_mean) "$corner $branch ($off)" \
                    [format "%s %s mean %.3f ns is %s ns from the mean %.3f ns of all %s registers, limit %.2f" \
                        $corner $branch $branch_mean $off $mean_clk $design(core_clock) $limit(branch_mean)]
                judge pure_delay [lindex $pure 0] $limit(pure_delay) "$corner $branch" \
                    [format "%s %s %.3f ns in %d delay cells on the path to %s, limit %.1f" \
                        $corner $branch [lindex $pure 0] [lindex $pure 2] [lindex $pure 1] $limit(pure_delay)]
            }
            lappend lines [format "%-6s %-8s %5d %4d %7.3f %7.3f %7.3f %7.3f %8s %7.3f %8s %7.3f %5d %7.3f %5d  %s; %s" \
                $corner $branch [llength $regs] [llength $macros] [min $regs] $branch_mean [max $regs] \
                [expr {[max $regs] - [min $regs]}] $off [lindex $insertion 0] \
                $below_text [lindex $pure 0] [lindex $pure 2] \
                {*}$run [lindex $insertion 1] [lindex $pure 1]]
        }
    }

    # SRAM clock pins against the registers that drive their inputs and capture their outputs
    set register_of {}
    dict for {name sink} $sinks {
        if {[dict get $sink kind] eq "register"} { dict set register_of [file dirname $name] $name }
    }
    lappend lines ""
    lappend lines [format "%-6s %-15s %-7s %7s %5s %8s %8s %5s %8s %8s %6s %7s %7s  %s" corner sram branch clk_ns drv \
        lead_min lead_max cap cap_min cap_max other read_ns hold_ns \
        "least lead at; capture least at; least read lead (slow) or worst hold (fast) at"]
    foreach {sram inst pin} $sram_pins {
        set drivers {}
        set others {}
        set ties 0
        foreach pattern $sram_inputs {
            foreach start [get_fanin -to [get_pins -quiet $inst/$pattern] -startpoints_only -flat -trace_arcs all] {
                set name [get_full_name $start]
                if {[dict exists $sinks $name] && [dict get $sinks $name kind] eq "register"} {
                    dict set drivers $name 1
                } elseif {[is_tie $start]} {
                    incr ties
                } else {
                    dict set others $name 1
                }
            }
        }
        set captures {}
        foreach end [get_fanout -from [get_pins -quiet $inst/$sram_outputs] -endpoints_only -flat -trace_arcs all] {
            set owner [file dirname [get_full_name $end]]
            if {[dict exists $register_of $owner]} {
                dict set captures [dict get $register_of $owner] 1
            } else {
                dict set others [get_full_name $end] 1
            }
        }
        if {![dict size $drivers]} { fail "no register drives the inputs of $inst" }
        if {![dict size $captures]} { fail "no register captures the outputs of $inst" }
        puts "$inst: [dict size $drivers] driving and [dict size $captures] capturing registers, $ties inputs from tie cells left out"
        if {[dict size $others]} {
            puts "$inst: [dict size $others] other start and end points: [lrange [dict keys $others] 0 9]"
        }

        # read lead: each capture register's early latency as the setup check takes it, less the
        # late A_CLK arrival, which at the slow corner is the latest of the corners. A new search
        # frees the path ends of the one before, so every figure is taken before the next.
        set macro_arrival [get_property [get_pins $pin] arrival_max_rise]
        set read_leads {}
        set unregistered 0
        foreach path [find_timing_paths -path_delay max -scenes slow -from $inst -group_path_count 1000 -endpoint_path_count 1] {
            set end [get_full_name [get_property $path endpoint]]
            if {![dict exists $register_of [file dirname $end]]} {
                incr unregistered
                continue
            }
            dict set read_leads $end [expr {[$path target_clk_delay] * 1e9 - $macro_arrival}]
        }
        if {![dict size $read_leads]} { fail "no slow read path from $inst to a register" }
        set read_least [min [dict values $read_leads]]
        set read_end [lindex [dict keys $read_leads] [lsearch -exact -real [dict values $read_leads] $read_least]]

        set holds [find_timing_paths -path_delay min -scenes fast -from $inst -group_path_count 1]
        if {![llength $holds]} { fail "no fast hold path from $inst" }
        set hold_slack [get_property [lindex $holds 0] slack]
        set hold_end [get_full_name [get_property [lindex $holds 0] endpoint]]

        set master [[[[block] findInst $inst] getMaster] getName]
        puts [format "%s (%s): A_CLK %.3f ns late at slow, read lead %.3f to %.3f ns over %d reads (%d to other end points left out), fast hold slack %.3f ns" \
            $inst $master $macro_arrival $read_least [max [dict values $read_leads]] [dict size $read_leads] $unregistered $hold_slack]
        if {$master eq $read_lead_master} {
            judge read_lead [expr {-$read_least}] [expr {-$required_read_lead}] "slow $sram" \
                [format "slow %s clock pin leads its read capture register %s by %.3f ns, at least %.3f required" \
                    $sram $read_end $read_least $required_read_lead]
            judge sram_hold [expr {-$hold_slack}] 0.0 "fast $sram" \
                [format "fast %s hold slack %.3f ns to %s, at least 0.000 required" $sram $hold_slack $hold_end]
        }

        foreach corner $corners {
            set clock_arrival $arrival($pin,$corner)
            set leads [lmap name [dict keys $drivers] { expr {$arrival($name,$corner) - $clock_arrival} }]
            set capture_leads [lmap name [dict keys $captures] { expr {$arrival($name,$corner) - $clock_arrival} }]
            set least [lindex [dict keys $drivers] [lsearch -exact -real $leads [min $leads]]]
            set capture_least [lindex [dict keys $captures] [lsearch -exact -real $capture_leads [min $capture_leads]]]
            # the least lead is judged as a shortfall, so that the worst is the largest
            judge sram_lead [expr {-[min $leads]}] [expr {-$required_lead}] "$corner $sram" \
                [format "%s %s clock pin leads its driving register %s by %.3f ns, at least %.3f required" \
                    $corner $sram $least [min $leads] $required_lead]
            if {$corner eq "slow"} {
                set read_text [format %.3f $read_least]
                set hold_text -
                set path_end $read_end
            } else {
                set read_text -
                set hold_text [format %.3f $hold_slack]
                set path_end $hold_end
            }
            lappend lines [format "%-6s %-15s %-7s %7.3f %5d %8.3f %8.3f %5d %8.3f %8.3f %6d %7s %7s  %s; %s; %s" $corner $sram \
                [dict get [dict get $sinks $pin info] branch] $clock_arrival [dict size $drivers] [min $leads] [max $leads] \
                [dict size $captures] [min $capture_leads] [max $capture_leads] [dict size $others] $read_text $hold_text \
                $least $capture_least $path_end]
        }
    }

    if {![llength $worst(read_lead)]} { fail "no $read_lead_master among $srams" }

    # sub-branches below the fine gates, for reading only
    set fine {}
    dict for {name sink} $sinks {
        set gate [dict get $sink info fine]
        if {$gate ne "" && [dict get $sink kind] eq "register"} { dict lappend fine $gate $name }
    }
    set handle [open $fine_table w]
    puts $handle [format "%-6s %-8s %5s %7s %7s %7s %7s %8s  %s" corner branch regs min_ns mean_ns max_ns skew_ns off_ns \
        "fine gate: one of its registers (off_ns from the mean of all registers of its clock)"]
    foreach corner $corners {
        foreach gate [lsort [dict keys $fine]] {
            set names [dict get $fine $gate]
            set values [lmap name $names { set arrival($name,$corner) }]
            set info [dict get $sinks [lindex $names 0] info]
            set clock [dict get $sinks [lindex $names 0] clock]
            puts $handle [format "%-6s %-8s %5d %7.3f %7.3f %7.3f %7.3f %+8.3f  %s: %s" $corner [dict get $info branch] \
                [llength $values] [min $values] [mean $values] [max $values] [expr {[max $values] - [min $values]}] \
                [expr {[mean $values] - $all_mean($clock,$corner)}] $gate [lindex [lsort $names] 0]]
        }
    }
    close $handle

    set handle [open $table w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    puts "fine gates: [dict size $fine] sub-branches in $fine_table"

    set figures {}
    foreach {kind label limit_text} [list insertion "insertion" "$limit(insertion) slow" \
        below_gate "below the coarse gate" "$limit(below_gate) slow" branch_mean "branch mean from the clk mean" $limit(branch_mean) \
        pure_delay "delay cells" $limit(pure_delay)] {
        lassign $worst($kind) value where
        lappend figures [format "%s %.3f ns at %s (limit %s, %d missed)" $label $value $where $limit_text $missed($kind)]
    }
    lassign $worst(sram_lead) value where
    lappend figures [format "SRAM least lead %.3f ns at %s (at least %.3f, %d missed)" [expr {-$value}] $where $required_lead $missed(sram_lead)]
    lassign $worst(read_lead) value where
    lappend figures [format "SRAM read lead %.3f ns at %s (at least %.3f, %d missed)" [expr {-$value}] $where $required_read_lead $missed(read_lead)]
    lassign $worst(sram_hold) value where
    lappend figures [format "SRAM hold slack %.3f ns at %s (at least 0.000, %d missed)" [expr {-$value}] $where $missed(sram_hold)]
    set tree [format "clk mean %.3f ns slow, %.3f ns fast" \
        $all_mean($design(core_clock),slow) $all_mean($design(core_clock),fast)]
    foreach miss $misses { puts "  missed: $miss" }
    if {[llength $misses]} {
        puts "FAIL $check: [llength $misses] limits missed; [join $figures {; }]; $tree; $parasitics on $database"
    } else {
        puts "PASS $check: all limits met; [join $figures {; }]; $tree; $parasitics on $database"
    }
    exit [expr {[llength $misses] ? 1 : 0}]
}

# a figure against its limit: the worst of its kind is kept, and a miss gives a line
proc judge {kind value limit where text} {
    upvar 1 worst worst missed missed misses misses
    if {![llength $worst($kind)] || $value > [lindex $worst($kind) 0]} { set worst($kind) [list $value $where] }
    if {$value > $limit} {
        incr missed($kind)
        lappend misses $text
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc min {values} { return [tcl::mathfunc::min {*}$values] }
proc max {values} { return [tcl::mathfunc::max {*}$values] }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# loads on a net: input pins and output ports
proc fanout {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr count }
    }
    return $count
}

proc is_tie {pin} {
    set inst [$pin instance]
    return [expr {$inst ne "NULL" && [string match sg13g2_tie* [get_property $inst ref_name]]}]
}

# arrival in ns at each corner of the source's rising edge at a pin of the tree, midway between
# early and late as sign-off takes it, with the pin's own edge inverted below an odd number of
# inverters
proc tree_arrival {name parity} {
    global corners design
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} { fail "no pin $name in the timer" }
    set vertex [lindex [$pin vertices] 0]
    set edge [expr {$parity ? "fall" : "rise"}]
    set found {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges $vertex $edge $side] {
            lassign $key clock corner source
            if {$clock ne $design(core_clock) && $clock ne $design(ring_clock)} continue
            if {$source ne "rise"} continue
            dict lappend found $corner $time
        }
    }
    set times {}
    foreach corner $corners {
        if {![dict exists $found $corner]} { fail "no $corner clock arrival at $name" }
        set values [dict get $found $corner]
        dict set times $corner [expr {1e9 * ([min $values] + [max $values]) / 2}]
    }
    return $times
}

# half-perimeter of a net's pins, in microns
proc span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([max $xs] - [min $xs] + [max $ys] - [min $ys]) / $dbu}]
}

# what lies above a clock net: branch, coarse gate, nearest fine gate, inverter parity, the delay
# and number of single-fanout buffers and delay cells from the root (pure, cells), the run of
# them that ends on this net (run, run_length) and the longest run on the way (run_delay, run_cells)
set climbed {}
proc climb {net} {
    global design kit coarse_pattern corners
    set key [$net getName]
    if {[dict exists $::climbed $key]} { return [dict get $::climbed $key] }
    set zero [dict create {*}[concat {*}[lmap corner $corners { list $corner 0.0 }]]]
    set info [dict create branch other why "" gate "" fine "" parity 0 pure $zero cells 0 \
        run $zero run_length 0 run_delay $zero run_cells 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        if {[$bterm getName] eq $design(core_clock)} { dict set info branch root }
        if {[$bterm getName] eq $design(ring_clock)} { dict set info branch ring }
    }
    set driver [net_driver $net]
    set single 0
    if {[dict get $info branch] ne "other"} {
        # the port itself
    } elseif {$driver eq ""} {
        dict set info why "net $key has no driver"
    } else {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $kit(clock_gate)} {
            set info [climb [[$inst findITerm CLK] getNet]]
            if {[string match $coarse_pattern [$inst getName]]} {
                regexp {^u_cg_([a-z]+)\.} [$inst getName] -> name
                dict set info branch $name
                dict set info gate [$inst getName]
                dict set info fine ""
            } else {
                dict set info fine [$inst getName]
            }
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master -> kind]} {
            set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
            set info [climb [$input getNet]]
            if {$kind eq "inv"} {
                dict set info parity [expr {![dict get $info parity]}]
            } elseif {[fanout $net] == 1 && [dict get $info branch] ne "other" && [span $net] <= $::limit(delay_cell_span_um)} {
                # a buffer that neither branches nor carries wire: its own delay, input to output
                set single 1
                set parity [dict get $info parity]
                set name [$inst getName]
                set in [tree_arrival $name/[[$input getMTerm] getName] $parity]
                set out [tree_arrival $name/[[$driver getMTerm] getName] $parity]
                foreach corner $corners {
                    set delay [expr {[dict get $out $corner] - [dict get $in $corner]}]
                    dict set info pure $corner [expr {[dict get $info pure $corner] + $delay}]
                    dict set info run $corner [expr {[dict get $info run $corner] + $delay}]
                }
                dict incr info cells
                dict incr info run_length
                if {[dict get $info run_length] > [dict get $info run_cells]} {
                    dict set info run_cells [dict get $info run_length]
                    dict set info run_delay [dict get $info run]
                }
            }
        } else {
            dict set info why "$master [$inst getName] drives $key"
        }
    }
    if {!$single} {
        dict set info run $zero
        dict set info run_length 0
    }
    dict set ::climbed $key $info
    return $info
}

if {[catch main message]} {
    fail "stopped: [lindex [split $message \n] 0]"
}
