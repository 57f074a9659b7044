# The final database of a level with the Liberty of one kit corner and the
# extracted parasitics, as the level's final report reads them.
proc read_tile_final {corner} {
  source $::platform_dir/liberty_suppressions.tcl
  read_db $::tile_dir/6_final.odb
  read_corners [list [string tolower $corner] $corner]
  read_spef $::tile_dir/6_final.spef
}

proc read_top_final {corner} {
  global platform_dir vt_flavours sram_master top_dir
  read_db $top_dir/6_final.odb
  source $platform_dir/liberty_suppressions.tcl
  set lib_dir $platform_dir/lib/NLDM
  foreach flavour $vt_flavours {
    set vt ${flavour}VT
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # only a typical view of the SRAM exists; the SDC derates it
  read_liberty $lib_dir/$sram_master.lib
  read_liberty [tile_lib_at $corner]
  read_spef $top_dir/6_final.spef
}
