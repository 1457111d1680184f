set_units -time ps -capacitance fF

source constraints/clock_unit.tcl
source constraints/clocks_func_b.tcl
source constraints/ports.tcl

# PORT DELAYS
source /opt/signoff/sdc.tcl
source constraints/io_fe.tcl
source constraints/io_fft_ce.tcl
source constraints/io_axi.tcl
source constraints/io_test.tcl

# EXCEPTIONS AND VARIATION
source constraints/crossings.tcl
source constraints/scan_func.tcl
source constraints/derates.tcl
