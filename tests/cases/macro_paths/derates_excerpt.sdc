# Excerpt of the functional constraints: the derates

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they take a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
# Late side of the same macro derate.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]
