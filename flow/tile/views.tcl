source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(VIEW_CORNER)
source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/6_final.odb
read_corners [list [string tolower $corner] $corner]
read_spef $tile_dir/6_final.spef

# The driving cell stays out, since write_timing_model would count the clock
# port's driver into every arc. The derates go too: the top applies its own
# to the tile's arcs, and would otherwise count them twice.
set ::clock_tree_built 1
read_constraints $tile_sdc
unset_timing_derate
read_spef $tile_dir/6_final.spef

file mkdir $tile_dir/views
set library ${tile_name}_[string tolower $corner]
write_timing_model -library_name $library -cell_name $tile_name $tile_dir/views/$library.lib
if {$corner eq $slow_corner} {
  write_abstract_lef -bloat_occupied_layers $tile_dir/views/$tile_name.lef
}
