source flow/tile/settings.tcl
source flow/common/constraints.tcl
source flow/tile/timing.tcl
set_thread_count $tile_threads

source $platform_dir/liberty_suppressions.tcl
read_db $tile_dir/4_1_cts.odb
read_corners {slow SS fast FF}
read_tile_constraints 1
set_dont_use $dont_use_cells

# Synthesis leaves one tie cell for every constant, which drove the hundred
# low bits of tower_out slot 3 far past the slew limit. Each load gets a tie
# of its own.
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        dict set ties [$master getName]/[$mterm getName] 1
      }
    }
  }
}
foreach tie [dict keys $ties] {
  repair_tie_fanout -separation 0.5 $tie
}

estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# The -80 ps input budget asks for about 110 ps of delay behind every input
# at the fast corner. HB4xp67 gives 2.3 times the delay per area of BUFx2,
# so the hold cells that the platform bars are freed for this repair.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

detailed_placement

# Legalising the hold cells costs the longest input paths a few
# picoseconds. Only resizing and flavour swaps mend them, since removing a
# buffer would undo the hold repair.
estimate_parasitics -placement
repair_setup_around_hold_cells
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_corner_slack {slow fast}
report_design_area
report_cell_shares

write_db $tile_dir/4_2_repair.odb
