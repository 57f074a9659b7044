# Reads a level's hand-off views back in sta, as an integrator would: the
# netlist without physical cells, the SPEF and the mode's SDC of one corner,
# with the kit's Liberty, the SRAM's view and, for the top, the tile's
# Liberty view of that corner. It prints the worst setup and hold slack and
# the three worst setup endpoints. It is a report, not a check: its figures
# are set beside those of the level's sign-off by hand.
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sdc read-back: $name is not set"
  }
  return $::env($name)
}

proc needed {path} {
  if {![file readable $path]} {
    error "sdc read-back: $path is missing"
  }
  return $path
}

set handoff_dir [setting READBACK_DIR]
set level [setting READBACK_LEVEL]
set corner [string toupper [setting READBACK_CORNER]]
set mode [setting READBACK_MODE]
set lower [string tolower $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach flavour {RVT LVT SLVT} {
  foreach group {AO OA SIMPLE} {
    read_liberty [needed $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_211120.lib.gz]
  }
  read_liberty [needed $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz]
  read_liberty [needed $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
}
read_liberty [needed $lib_dir/fakeram_256x64.lib]
if {$level eq "jet_array"} {
  read_liberty [needed $handoff_dir/jet_tile/jet_tile_${lower}.lib]
}
read_verilog [needed $handoff_dir/$level/$level.v]
link_design $level
read_spef [needed $handoff_dir/$level/${level}_${lower}.spef]
read_sdc [needed $handoff_dir/$level/${level}_${mode}.sdc]

set setup [worst_slack -max]
set hold [worst_slack -min]
report_checks -path_delay max -format end -group_path_count 3
puts [format "sdc read-back %s %s %s: setup %+.1f ps, hold %+.1f ps" $level $mode $corner $setup $hold]
