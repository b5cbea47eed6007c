# Sign-off configuration of the flat block bagnoli_venc
include = "signoff/bagnoli_venc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# SRAMs: run-time copies of the kit views made by flow/macro_views.tcl.
# The LEF gains antenna gate area on each input pin, and the Liberty loses
# the 0.04 ns transition limit on address and mask pins. Only a typical view
# exists, so it stands for every corner.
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

# Shift mode keeps the functional port budgets
[[timing.port]]
name = "ppi*"
modes = ["shift"]
input_ns = [1.0, 9.0]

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

[[timing.macro_pin]]
name = ["*u_sram/addr0*", "*u_sram/addr1*", "*u_sram/wmask0*"]
reason = "the SRAM views limit address and mask transition to 0.04 ns, which no kit cell meets; these pins are held to the SDC's 1.5 ns"

# Scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

[power]
mode = "func"
