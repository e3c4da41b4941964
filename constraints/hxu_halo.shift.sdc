# ----------------------------------------------------------------------
# hxu_halo.shift.sdc    Halo partition, scan shift mode
# ----------------------------------------------------------------------

# Times in ps, loads in fF

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Shift mode: every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

source constraints/hxu_halo.ports.sdc
