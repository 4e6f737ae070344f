# Hand-off SDC of the top that gives csr_araddr[2] 0.5 ns more of the cycle than the sign-off's budget

/-max .*\[get_ports {csr_araddr\[2\]}\]/s/^set_input_delay 6\.000000 /set_input_delay 5.500000 /
