# extraction with the kit's rules, in an openroad of its own on the database file, as in the
# ECO stage (flow/scripts/eco.tcl), read into both corners
proc extract {odb spef} {
    global out
    set script $out/[file rootname $spef]_extract.tcl
    set handle [open $script w]
    puts $handle [list read_db $odb]
    puts $handle "define_process_corner -ext_model_index 0 X"
    puts $handle [list extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules]
    puts $handle [list write_spef $out/$spef]
    close $handle
    exec {*}[auto_execok openroad] -no_init -exit $script > $out/[file rootname $spef].log 2>@1
    read_extraction $out/$spef
}
