source flow/scripts/common.tcl
source flow/scripts/macro_diodes.tcl

read_db $::env(FINAL_START)
read_corners

check_loads final
check_macro_diodes final
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill(cells) $out/final.v

# picture
set ::env(QT_QPA_PLATFORM) offscreen
save_image -width $final(image_width) -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out/layout.png
