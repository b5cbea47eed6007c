# Sign-off configuration of the flat block bagnoli_venc
include = "signoff/bagnoli_venc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SRAMs: run-time copies of the kit views made by flow/macro_views.tcl.
# The LEF gains ANTENNAGATEAREA 0.06 on each input pin, which the kit's LEF
# lacks, so that antenna repair protects the nets into the macros. The
# Liberty's 0.04 ns transition limit on the address and mask pins becomes
# 0.5 ns, the view's own default_max_transition: no kit cell meets 0.04 ns,
# and the delay tables end there, so every SRAM timing figure is an estimate.
# Only a typical view exists, so it stands for every corner.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { slow = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", typical = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/flow/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { slow = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", typical = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Port drivers and loads, as the SDC sets them. The MAC sits across the die.
[[timing.port]]
name = "mac_tx_*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 50

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Shift mode keeps the functional port budgets. The locked limits time the
# PPI inputs against each byte clock at its pin in func mode only, and a
# file that is not locked may not set against, so the shift-mode PPI entry
# counts from the lanes' mean clock arrival. The SDC counts from the pin,
# which comes before the mean, so its 1.0 ns min is at most 1.0 ns against
# the mean at every corner and with ideal clocks (the early check); its
# 9.0 ns max is 9.0 ns less the lane trees' insertion, which run r8
# measured at 1.36 to 1.41 ns at ss as sign-off's mean arrival, so the max
# is held to at least 7.5 ns against the mean
[[timing.port]]
name = "ppi*"
modes = ["shift"]
input_ns = [1.0, 7.5]

[[timing.port]]
name = "mac_*"
modes = ["shift"]
input_ns = [0.5, 8.3]
output_ns = [-0.5, 8.3]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# Scan ports, our own budgets: a fifth of the chain clock's period in, two
# fifths out, the core's at 12.8 ns the tightest
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.56]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.12]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# Tied and unread ports
[[allow]]
what = "constant_output"
names = ["mac_tx_keep"]
reason = "a packet is 251 whole 32-bit words, so every word carries four bytes and keep is tied to 0xF"

[[allow]]
what = "unread_input"
names = [
    "mac_ptp_time[32]", "mac_ptp_time[33]", "mac_ptp_time[34]", "mac_ptp_time[35]",
    "mac_ptp_time[36]", "mac_ptp_time[37]", "mac_ptp_time[38]", "mac_ptp_time[39]",
    "mac_ptp_time[40]", "mac_ptp_time[41]", "mac_ptp_time[42]", "mac_ptp_time[43]",
    "mac_ptp_time[44]", "mac_ptp_time[45]", "mac_ptp_time[46]", "mac_ptp_time[47]",
    "mac_ptp_time[48]", "mac_ptp_time[49]", "mac_ptp_time[50]", "mac_ptp_time[51]",
    "mac_ptp_time[52]", "mac_ptp_time[53]", "mac_ptp_time[54]", "mac_ptp_time[55]",
    "mac_ptp_time[56]", "mac_ptp_time[57]", "mac_ptp_time[58]", "mac_ptp_time[59]",
    "mac_ptp_time[60]", "mac_ptp_time[61]", "mac_ptp_time[62]", "mac_ptp_time[63]",
]
reason = "the AVTP timestamp carries only the low 32 bits of the presentation time, so the upper half of the gPTP time takes no part in the sum"

# Gray pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_buffer.wr_pointer_gray[*]_reg", "g_lane[*].u_lane_buffer.rd_pointer_gray[*]_reg"]
reason = "lane elastic buffer pointers cross in Gray code into sync_2ff, so a push or pop changes one bit"

[[crossing]]
scheme = "synchroniser"
from = [
    "u_request_fifo.wr_pointer_gray[*]_reg", "u_request_fifo.rd_pointer_gray[*]_reg",
    "u_response_fifo.wr_pointer_gray[*]_reg", "u_response_fifo.rd_pointer_gray[*]_reg",
]
reason = "request and response FIFO pointers between ring_clk and core_clk cross in Gray code into sync_2ff"

# Reset handshakes
# These must stay ahead of the reset entry below, which names the same ports
# without a 'to' and would otherwise take these crossings too.
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
to = ["*.u_wr_seen_rd_reset.stage1_reg", "*.u_rd_seen_wr_reset.stage1_reg"]
reason = "each side of a crossing FIFO sees the other side's port reset through sync_2ff and stops pushing or popping until it is released"

# Reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "ring_rst_n"]
reason = "each port reset is asserted asynchronously and released in its own domain through reset_sync"

# FIFO storage
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_buffer.storage[*][*]_reg", "u_request_fifo.storage[*][*]_reg", "u_response_fifo.storage[*][*]_reg"]
to = ["g_lane[*].u_lane_buffer.rd_data[*]_reg", "u_request_fifo.rd_data[*]_reg", "u_response_fifo.rd_data[*]_reg"]
reason = "the read side copies a storage word into its output register only once the synchronized write pointer shows it written, so the word is stable"

# Recoded state machine
[[retimed]]
registers = ["u_csi2_rx.packet_state"]
reason = "Yosys extracts packet_state as a state machine and its two flops leave synthesis without names"

[power]
mode = "func"
