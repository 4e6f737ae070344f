# Layout netlist whose first scan flop takes a constant at its scan input, cutting its chain

0,/\.SCD([^)]*)/s//.SCD(1'b0)/
