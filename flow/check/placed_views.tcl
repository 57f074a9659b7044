set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

source $platform_dir/liberty_suppressions.tcl
foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x64.lib

# wire estimate from the placement
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(VIEW_SIGNAL_LAYERS) -clock $::env(VIEW_CLOCK_LAYERS)
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)

# Cells without a logic view stay out of the netlist, because the flat
# session links it against Liberty alone.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
    lappend physical [$master getName]
  }
}
set physical [lsort -unique $physical]
puts "placed views: [$block getName], physical cells left out: $physical"
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)
