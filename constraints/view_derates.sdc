# A hardened level's Liberty view gives each clock-to-output arc the delay
# of its latest path, and hold from that output reads the same arc. A parent
# therefore times each view with the early cell derate below in place of
# its own. The earliest arrival at a routed tile's output, timed flat, was
# down to 0.926 of the view's delay (list_crossing_out[5] at SS, 266.6
# against 287.8 ps), and 0.95 x 0.926 gives 0.88. On the routed top the
# lowest ratio was 0.854 (csr_rdata[11] at FF), and the top's view writer
# stops where an output falls below the value given here.
set sdc_view_early_derates {jet_tile 0.88 jet_array 0.85}
foreach {sdc_view_cell sdc_view_derate} $sdc_view_early_derates {
  set sdc_view_cells [get_lib_cells -quiet */$sdc_view_cell]
  if {[llength $sdc_view_cells] > 0} {
    set_timing_derate -early $sdc_view_derate -cell_delay $sdc_view_cells
  }
}
