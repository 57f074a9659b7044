source flow/top/settings.tcl
set_thread_count $top_threads

read_db $top_dir/5_2_clock_slew.odb

# Plain fillers only: the decap cells carry M1 shapes, which routed wires
# were not kept clear of. Each flavour in use has its fillers.
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

write_db $top_dir/5_3_fill.odb
