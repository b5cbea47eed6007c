[tasks]
mutant
twin

[options]
mode prove
timeout 1800

[engines]
mutant: abc pdr
twin: abc pdr

[script]
read_verilog -sv -lib cells.v
mutant: read_slang -D MUTANT=slice_loop_mutant106 clock_gate_model.sv pixel_fetch.sv line_window.sv group_predictor.sv history_match.sv group_quantizer.sv mode_select.sv rate_control.sv predictor_choice.sv slice_loop.sv slice_loop_mutant106.sv mutant106_miter.sv --top mutant106_miter
twin: read_slang -D MUTANT=slice_loop_twin106 clock_gate_model.sv pixel_fetch.sv line_window.sv group_predictor.sv history_match.sv group_quantizer.sv mode_select.sv rate_control.sv predictor_choice.sv slice_loop.sv slice_loop_twin106.sv mutant106_miter.sv --top mutant106_miter
hierarchy -top mutant106_miter
proc
flatten
select -set rtl_checks t:$check a:src=*.sv:* %i a:src=*_miter.sv:* %d a:src=*_facts.sv:* %d
chformal -remove @rtl_checks
memory -nomap
memory_map
opt_clean
tcl gate_model.tcl
write_json paired_in.json
exec -expect-return 0 -- python3 pair_model.py paired_in.json paired.json mutant106_registers.txt
design -reset
read_json paired.json
prep -top mutant106_miter

[files]
tests/formal/cells.v
tests/formal/clock_gate_model.sv
tests/formal/gate_model.tcl
tests/formal/pair_model.py
rtl/pixel_fetch.sv
rtl/line_window.sv
rtl/group_predictor.sv
rtl/history_match.sv
rtl/group_quantizer.sv
rtl/mode_select.sv
rtl/rate_control.sv
rtl/predictor_choice.sv
rtl/slice_loop.sv
build/formal/mutants/slice_loop_mutant106.sv
build/formal/mutants/slice_loop_twin106.sv
build/formal/mutant106_registers.svh
build/formal/mutant106_registers.txt
tests/formal/slice_loop_facts.svh
tests/formal/mutant106_miter.sv
