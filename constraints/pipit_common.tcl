# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memory macros come with a typical view only, so they get twice the
# derate of the cells that have slow and fast views.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early -cell_delay 0.90 $cells
    set_timing_derate -late -cell_delay 1.10 $cells
  }
}

# outside drivers and loads
set_load 4 [all_outputs]
