# Functional mode
create_clock -name core_clk -period 12.8 [get_ports core_clk]
create_clock -name rxbyte_clk0 -period 20.0 [get_ports rxbyte_clk0]
create_clock -name rxbyte_clk1 -period 20.0 [get_ports rxbyte_clk1]
create_clock -name rxbyte_clk2 -period 20.0 [get_ports rxbyte_clk2]
create_clock -name rxbyte_clk3 -period 20.0 [get_ports rxbyte_clk3]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]

# Scan off: clock gates follow their enables and reset synchronizers are in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/sdc/interfaces.sdc
