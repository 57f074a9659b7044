source flow/tile/settings.tcl
source flow/common/constraints.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_db $tile_dir/3_2_place.odb

# The port drivers stay out, since write_timing_model would count the clock
# port's driver into every arc.
read_constraints $tile_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

file mkdir $tile_dir/abstract
write_abstract_lef -bloat_occupied_layers $tile_dir/abstract/$tile_name.lef
write_timing_model -library_name ${tile_name}_[string tolower $slow_corner] -cell_name $tile_name \
  $tile_dir/abstract/${tile_name}_[string tolower $slow_corner].lib
