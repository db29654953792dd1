# Derates, drivers and loads shared by every mode

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their delays get 10% in place of 5%.
foreach macro {fakeram7_256x32 fakeram_32x46 fakeregfile_64x64 fakeram7_64x28} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late 1.10 [get_lib_cells */$macro]
}

# Drivers and loads
# The channel top drives each of our pins from a BUFx4 beside our edge, the
# size its own repair picks for nets of this length. Its port registers sit
# within about 40 um of our edge, so an output sees 40 um of M4 (0.19 fF/um)
# and one flop input, about 8 fF.
# The block's own timing views are written without the driver, because the
# timing model would count it into every arc.
set port_driver BUFx4_ASAP7_75t_L
set port_load 8.0
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]
