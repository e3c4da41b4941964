# ----------------------------------------------------------------------
# hxu_halo.func.sdc    Halo partition, functional mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan is off in functional mode: the scan enable and the test mode are
# held low by the tester interface, so shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

source constraints/hxu_halo.ports.sdc
