# extraction with the kit's rules, read into both corners with sign-off's capacitance. It runs in
# an openroad of its own on a database file: extract_parasitics orders every net's wire into long
# paths, and the router reads a turn into a point with an extension in such a path as one diagonal
# segment and stops (DRT-1010, non-orthogonal wire, at the off-track macro and port pins where its
# own wires end with an extension). The wires a session routes must never pass the extractor.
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
