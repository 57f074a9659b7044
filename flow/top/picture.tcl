source flow/top/settings.tcl
source flow/top/common.tcl
read_top_views
read_db [setting_from_env TOP_PICTURE_DB $top_dir/3_2_place.odb]

# tiles, SRAM column and channel blockages; the wiring would hide them
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$options -display_option {{Misc/Scale bar} true} [file normalize $top_dir/$top_name.png]
