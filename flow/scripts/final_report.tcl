source flow/scripts/common.tcl

read_db $out/final.odb
read_corners
set ::clock_tree_built 1
read_constraints

# timing on extracted wires, which is why this runs apart from the stage that writes the
# database: the extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# one extraction read into each corner with sign-off's capacitance there, so that the fast
# corner's hold is judged on it too
write_spef $out/final.spef
read_extraction $out/final.spef
path_groups
report_paths final
set handle [open $out/reports/route.txt]
set route_summary [read $handle]
close $handle
regexp {drc_markers (\d+)} $route_summary -> markers
regexp {wire_length_um ([\d.]+)} $route_summary -> wire_length
# the ECO's router markers where it routed again
set handle [open $out/reports/eco.txt]
set eco_summary [read $handle]
close $handle
if {[regexp {changed_cells (\d+)} $eco_summary -> changed] && $changed > 0} {
    regexp {drc_markers (\d+)} $eco_summary -> markers
}
write_summary final [list drc_markers $markers wire_length_um $wire_length]
