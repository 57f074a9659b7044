source flow/top/settings.tcl
read_db [setting_from_env TOP_PICTURE_DB $top_dir/3_2_place.odb]
set picture [file normalize [setting_from_env TOP_PICTURE $top_dir/${top_name}_placed_full.png]]

# Tiles, SRAMs and flops are filled in colour over the outlines of the other
# cells; wiring and fill would hide them.
proc draw_placement {} {
  global picture picture_width tile_master sram_master flop_masters
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -filter Master=$tile_master -highlight 0
  select -type Inst -filter Master=$sram_master -highlight 1
  foreach master $flop_masters {
    select -type Inst -filter Master=$master -highlight 2
  }
  gui::clear_selections
  gui::fit
  save_image -width $picture_width $picture
}

set flop_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name] && $name ni $flop_masters} {
    lappend flop_masters $name
  }
}

# The viewer leaves out cells narrower than a pixel, so the view is saved
# at several times the final width and averaged down afterwards.
set picture_width 4000
gui::show draw_placement false
