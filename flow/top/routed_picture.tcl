source flow/top/settings.tcl
read_db $top_dir/6_final.odb

# The supply straps would hide the cells and the signal wires; the tiles
# show as their abstracts.
save_image -width 2000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} [file normalize $top_dir/${top_name}_routed_full.png]
