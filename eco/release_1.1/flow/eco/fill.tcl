source flow/top/settings.tcl
set_thread_count $top_threads

read_db $::env(FILL_SOURCE)

# the frozen flow's fill: plain fillers of every flavour in use
set fillers {}
foreach flavour $vt_flavours {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect
report_design_area

write_db $top_dir/5_3_fill.odb
