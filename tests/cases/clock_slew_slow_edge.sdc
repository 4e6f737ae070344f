# Bad case of the clock slew check: the weakest inverter drives the clk pin
set_driving_cell -lib_cell sg13g2_inv_1 -pin Y [get_ports clk]
