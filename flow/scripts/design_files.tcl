package require json

proc design_files {json} {
    set handle [open $json]
    set design [json::json2dict [read $handle]]
    close $handle
    set files {}
    foreach pattern [dict get $design files] {
        set matches [lsort [glob -nocomplain -types f $pattern]]
        if {![llength $matches]} {
            error "$json: no file matches $pattern"
        }
        lappend files {*}$matches
    }
    return $files
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
    puts [join [design_files [lindex $argv 0]] " "]
}
