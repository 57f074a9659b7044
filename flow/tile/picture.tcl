source flow/tile/settings.tcl
read_db $tile_dir/3_2_place.odb

# cells, straps and edge pins: the lower layers would hide the rows
set options {}
foreach layer {M1 M2 M3 M4 M5} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 320 {*}$options -display_option {{Misc/Scale bar} true} [file normalize $tile_dir/$tile_name.png]
