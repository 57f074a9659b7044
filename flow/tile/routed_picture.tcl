source flow/tile/settings.tcl
read_db $tile_dir/6_final.odb

# the supply straps would hide the cells and the signal wires
save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} [file normalize $tile_dir/${tile_name}_routed.png]
