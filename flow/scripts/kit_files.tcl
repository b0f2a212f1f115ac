source flow/config.tcl

switch [lindex $argv 0] {
    lef {
        puts [concat [list $kit(tech_lef) $kit(cell_lef)] $kit(macro_lefs)]
    }
    gds {
        puts [concat [list $kit(cells)/gds/sg13g2_stdcell.gds] [lmap macro $kit(macros) { string cat $kit(srams)/gds/$macro.gds }]]
    }
}
