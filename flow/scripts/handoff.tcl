source flow/scripts/common.tcl

# one corner a session, because with both corners loaded the fast view gets the slow corner's
# clock-to-output and hides hold at the level above
set corner $::env(CORNER)
set mode $::env(MODE)
set handoff $::env(HANDOFF)
read_db $out/final.odb
foreach lib [concat [list $kit(${corner}_lib)] $kit(macro_${corner}_libs)] {
    read_liberty $lib
}
set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
read_spef $out/final.spef

if {$corner eq "slow"} {
    write_sdc -digits 4 $handoff/chert_ct_$mode.sdc
}

if {$mode eq "func"} {
    # the inputs' driving cell would otherwise count in every arc of the model
    set_drive 0 [all_inputs]
    write_timing_model -library_name chert_ct_$corner $handoff/chert_ct_$corner.lib
}

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $handoff/chert_ct.lef
}
