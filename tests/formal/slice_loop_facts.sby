[tasks]
proof
twin

[options]
mode prove
depth 2
timeout 900

[engines]
proof: smtbmc yices
twin: abc pdr

[script]
read_verilog -sv -lib cells.v
proof: read_slang clock_gate_model.sv pixel_fetch.sv line_window.sv group_predictor.sv history_match.sv group_quantizer.sv mode_select.sv rate_control.sv predictor_choice.sv slice_loop.sv slice_loop_facts.sv --top slice_loop_facts
twin: read_slang -D SCOPE=slice_loop_twin106 clock_gate_model.sv pixel_fetch.sv line_window.sv group_predictor.sv history_match.sv group_quantizer.sv mode_select.sv rate_control.sv predictor_choice.sv slice_loop_twin106.sv slice_loop_facts.sv --top slice_loop_facts
hierarchy -top slice_loop_facts
proc
flatten
select -set rtl_checks t:$check a:src=*.sv:* %i a:src=*_miter.sv:* %d a:src=*_facts.sv:* %d
chformal -remove @rtl_checks
memory -nomap
memory_map
opt_clean
tcl gate_model.tcl
prep -top slice_loop_facts

[files]
tests/formal/cells.v
tests/formal/clock_gate_model.sv
tests/formal/gate_model.tcl
rtl/pixel_fetch.sv
rtl/line_window.sv
rtl/group_predictor.sv
rtl/history_match.sv
rtl/group_quantizer.sv
rtl/mode_select.sv
rtl/rate_control.sv
rtl/predictor_choice.sv
rtl/slice_loop.sv
build/formal/mutants/slice_loop_twin106.sv
tests/formal/slice_loop_facts.svh
tests/formal/slice_loop_facts.sv
