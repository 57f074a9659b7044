set level $::env(SDC_LEVEL)
set mode $::env(SIGNOFF_MODE)
set out $::env(SDC_OUT)
source flow/common/constraints.tcl
source flow/handoff/common.tcl

# The reference pins of the port budgets are chosen at the slow corner on
# the extracted parasitics, as in the level's final report.
set ::clock_tree_built 1
if {$level eq "jet_tile"} {
  source flow/tile/settings.tcl
  source flow/tile/timing.tcl
  read_tile_final $slow_corner
  read_constraints $tile_sdc
  read_constraints $tile_drive_sdc
} else {
  source flow/top/settings.tcl
  source flow/top/common.tcl
  read_top_final $slow_corner
  read_constraints $top_sdc
}

file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 3 $out
