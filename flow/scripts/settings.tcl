source flow/config.tcl

foreach group $argv {
    foreach key [lsort [array names $group]] {
        puts "${group}($key) [set ${group}($key)]"
    }
}
