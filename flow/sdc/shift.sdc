# Scan shift: all six clocks at 20 MHz
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name rxbyte_clk0 -period 50.0 [get_ports rxbyte_clk0]
create_clock -name rxbyte_clk1 -period 50.0 [get_ports rxbyte_clk1]
create_clock -name rxbyte_clk2 -period 50.0 [get_ports rxbyte_clk2]
create_clock -name rxbyte_clk3 -period 50.0 [get_ports rxbyte_clk3]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]

# Shift: every clock gate open, reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Resets are held released while the chains shift
set_case_analysis 1 [get_ports {core_rst_n rx_rst_n ring_rst_n}]

source flow/sdc/interfaces.sdc
