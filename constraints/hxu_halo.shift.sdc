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

# Every scan flip-flop takes SI. The case is set on their SE pins, not on
# scan_en and test_mode: an ICG whose test enable is held at 1 passes no
# clock in OpenSTA, which would leave every register behind a clock gate
# untimed. The clock gates' test enables are timed from the ports instead.
set scan_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
set_case_analysis 1 $scan_enables

# ----------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------

source constraints/hxu_halo.ports.sdc
