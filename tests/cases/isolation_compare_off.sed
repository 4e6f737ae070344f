# deliberate test bug: the EX2 compare is tied off, so an element whose isolation register was upset reaches CK without the fault flag
s/assign isolation_fault = x2_multiply != x2_mac;/assign isolation_fault = 1'b0;/
