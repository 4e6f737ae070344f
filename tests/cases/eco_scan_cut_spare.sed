# Changed top's netlist whose spare flop for IRQ_STATUS.SWEEP_DONE takes a constant at its scan input
/ spare_g42_flop_cfg (/,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
