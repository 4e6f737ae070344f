# deliberate test bug: a routed top netlist whose clock root buffer and the buffer after it are the kit's smallest

s/^ sg13g2_buf_16 clkbuf_0_clk (/ sg13g2_buf_1 clkbuf_0_clk (/
s/^ sg13g2_buf_16 clkbuf_1_0_0_clk (/ sg13g2_buf_1 clkbuf_1_0_0_clk (/
