source flow/scripts/common.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/final.odb"}]
read_db $database
check_loads [file rootname [file tail $database]]
