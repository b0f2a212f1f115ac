source flow/scripts/common.tcl

read_db $out/route.odb

# plain fill only, because the kit's decap cells break M1.b
filler_placement $fill(cells)
check_placement -verbose
global_connect

write_db $out/fill.odb
