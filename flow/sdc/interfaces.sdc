# Clock uncertainty, interfaces and crossings, shared by both modes
source /opt/signoff/sdc.tcl

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set lane_clocks [get_clocks {rxbyte_clk0 rxbyte_clk1 rxbyte_clk2 rxbyte_clk3}]

# Uncertainty
set_clock_uncertainty -setup 0.38 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 $lane_clocks
set_clock_uncertainty -hold 0.05 $lane_clocks
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# The MAC sits across the die
set_load 0.05 [get_ports mac_tx_*]

# The macros' 0.04 ns limit on address and mask pins is met by no cell;
# those pins are held to this limit instead
set_max_transition 1.5 [current_design]

# PPI, west edge: each lane against its own byte clock at its port, where the
# PHY drives clock and data together; the lane tree's insertion counts against
# the hold budget
foreach lane {0 1 2 3} {
    set pins [get_ports [list ppi${lane}_data* ppi${lane}_valid* ppi${lane}_active ppi${lane}_sync]]
    set_input_delay -clock rxbyte_clk$lane -max 9.0 $pins
    set_input_delay -clock rxbyte_clk$lane -min 1.0 $pins
}

# MAC stream, east edge: 65% of the period each way, MAC clock pins balanced to ours
set outside [at_mean_arrival core_clk]
set mac_inputs [get_ports {mac_tx_ready mac_ptp_time*}]
set mac_outputs [get_ports {mac_tx_data* mac_tx_keep* mac_tx_last mac_tx_valid}]
set_input_delay {*}$outside -max 8.3 $mac_inputs
set_input_delay {*}$outside -min 0.5 $mac_inputs
set_output_delay {*}$outside -max 8.3 $mac_outputs
set_output_delay {*}$outside -min -0.5 $mac_outputs

# Register ring, north edge
set outside [at_mean_arrival ring_clk]
set_input_delay {*}$outside -max 16.0 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$outside -min 0.0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$outside -max 16.0 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {ring_out_valid ring_out_data*}]

# Scan ports, each chain on its own clock: 0 to 3 the lanes, 4 the ring, 5 to 15 the core
# A chain that begins on a falling-edge flop captures scan_in half a cycle
# after the rising edge, so the input budget is a fifth of the period.
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 4} {
        set chain_clock rxbyte_clk$chain
    } elseif {$chain == 4} {
        set chain_clock ring_clk
    } else {
        set chain_clock core_clk
    }
    set outside [at_mean_arrival $chain_clock]
    set period [get_property [get_clocks $chain_clock] period]
    set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max [expr {0.4 * $period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Asynchronous resets: each reaches only reset synchronizers and the other
# domains' reset synchronizing flops, so it is bounded like a crossing
set reset_ports [get_ports {core_rst_n rx_rst_n ring_rst_n}]
set_max_delay 6.4 -ignore_clock_latency -from $reset_ports ;# asynchronous reset, bounded
set_false_path -hold -from $reset_ports ;# asynchronous reset, no hold relation

# Crossing FIFOs: Gray pointers, storage words read under a synchronized
# pointer, and reset synchronizers. Each bit must reach its first
# synchronizer flop within 6.4 ns; hold is meaningless between unrelated clocks.
foreach lane_clock $lane_clocks {
    set_max_delay 6.4 -ignore_clock_latency -from $lane_clock -to [get_clocks core_clk] ;# lane buffer, write to read side
    set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to $lane_clock ;# lane buffer, read to write side
    set_false_path -hold -from $lane_clock -to [get_clocks core_clk] ;# unrelated clocks
    set_false_path -hold -from [get_clocks core_clk] -to $lane_clock ;# unrelated clocks
}
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# request FIFO
set_max_delay 6.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# response FIFO
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk] ;# unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk] ;# unrelated clocks
