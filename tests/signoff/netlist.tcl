source flow/config.tcl

read_db $::env(CHECK_DB)
read_liberty $kit(slow_lib)
write_verilog -remove_cells $fill(cells) $::env(CHECK_NETLIST)
