# Filler, final database and netlist
source flow/settings.tcl
read_db $flow_dir/$::env(FINAL_SOURCE).odb

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect
check_supply_pins
report_design_area

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1} $flow_dir/final.v
