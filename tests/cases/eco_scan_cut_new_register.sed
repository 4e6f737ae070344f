# Release 1.2's routed netlist with the scan input of a new register tied low, cutting chain 0 inside the inserted run

/\\u_csr\.ce_limit\[5\]\$_DFFE_PP_ /,/;/s/\.SCD([^)]*)/.SCD(1'b0)/
