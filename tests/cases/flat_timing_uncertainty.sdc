# Bad case of the flat timing check: 8 ns of setup uncertainty, more than a period
set_clock_uncertainty -setup 8.0 [all_clocks]
