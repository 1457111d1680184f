# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file views are typical only, so their cells get a
# wider derate than the standard cells.
set memories [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256 */fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories
