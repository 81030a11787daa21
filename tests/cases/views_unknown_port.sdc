# expect: FAIL views_unknown_port.sdc: unmatched object
# the event input is evt_valid, so evt_valid_in names no port
create_clock -name clk -period 1176 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk -max 970 [get_ports evt_valid_in]
set_input_delay -clock clk -min 231 [get_ports evt_valid_in]
