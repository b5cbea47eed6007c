# Bagnoli-VENC block limits, from the specification
kind = "block"
kit = "sky130hd"
cells = 222000                 # ceiling, twice the planned 111,000 cells (corrected after the first synthesis)

[limits]
ir_drop_pct = 3                # static drop per rail

[timing]
max_delay_ns = 6.4             # Gray pointer bit to its first synchronizer flop

# Clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.8
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "rxbyte_clk*"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Clocks, scan shift at 20 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "rxbyte_clk*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.0]

# PPI, west edge, each lane to its own byte clock as the PHY drives it at the pin
[[timing.port]]
name = "ppi*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

# MAC stream, east edge, 65% of the core period, hold 0.5 ns
[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.5, 8.3]
output_ns = [-0.5, 8.3]

# Register ring, north edge
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 16.0]

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 2.5
sky130_sram_1kbyte_1rw1r_32x256_8 = 2.5

# Throughput, two pixels per core cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.95

# Outline fixed at RTL freeze: 3:2 core of 3,102.24 x 2,067.20 um at 45%
# starting utilization, die four rows larger on every side (6,526,580 um2)
[[goal]]
figure = "die_area_um2"
max = 6527000
