source flow/top/settings.tcl
source flow/top/common.tcl
source flow/common/constraints.tcl
set_thread_count $top_threads

# Repair after the tree, at the slow and the fast corner together.
read_db $top_dir/4_1_cts.odb
read_top_corners
top_constraints_after_tree
set_dont_use $dont_use_cells

estimate_parasitics -placement
source flow/top/stream_fanout.tcl
puts "after the tree, before repair"
report_corner_slack {slow fast}

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# The hold cells that the platform bars give the most delay per area.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_R]
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use [get_lib_cells */HB*_ASAP7_75t_R]

connect_supplies
detailed_placement
# Setup repair would size a hold cell up into a plain buffer of the same
# outline and undo the hold repair, so the hold cells are left alone.
estimate_parasitics -placement
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] > 0} {
  set_dont_touch $hold_cells
}
repair_timing -setup -setup_margin $setup_margin -sequence sizeup,swap,vt_swap -verbose
if {[llength $hold_cells] > 0} {
  unset_dont_touch $hold_cells
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "after repair"
report_corner_slack {slow fast}
report_design_area
report_cell_shares

write_db $top_dir/4_2_repair.odb
