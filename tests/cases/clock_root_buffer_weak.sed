# deliberate test bug: a routed netlist whose clock root buffer is the kit's smallest

s/^ sg13g2_buf_16 clkbuf_0_clk (/ sg13g2_buf_1 clkbuf_0_clk (/
