# Hand-off SDC of the lane in which the spine asks chk_fail to hold 0.2 ns longer

/-min .*\[get_ports {chk_fail}\]/s/^set_output_delay 0\.000000 /set_output_delay -0.200000 /
