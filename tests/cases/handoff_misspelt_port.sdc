# Read after a hand-off SDC, this must fail make handoff_check: lsu_req_vaild names no port.
set_input_delay -clock clk -max 500 [get_ports lsu_req_vaild]
