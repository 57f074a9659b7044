source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/common/port_registers.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
source flow/tile/platform.tcl
read_db $tile_dir/2_3_pdn.odb
read_constraints $tile_sdc
read_constraints $tile_drive_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
# Synthesis already drives every output through an inverter or a buffer
# behind its register, so a port buffer would only add a second stage.
# Only the inputs are buffered.
buffer_ports -inputs

# Every input goes straight to a register, and the port case leaves it the
# least time of any path, so those registers are fixed beside their pins.
set port_flops [place_port_registers $block]

global_placement -timing_driven -routability_driven -density $place_density

foreach flop $port_flops {
  $flop setPlacementStatus PLACED
}
write_db $tile_dir/3_1_gpl.odb
