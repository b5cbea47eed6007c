[tasks]
mutant
twin

[options]
mode prove
mutant: depth 2
timeout 1800

[engines]
mutant: smtbmc yices
twin: abc pdr

[script]
read_verilog -sv -lib cells.v
mutant: read_slang -D MUTANT=slice_encoder_mutant27 clock_gate_model.sv sram_model.sv balance_fifo.sv entropy_coder.sv group_predictor.sv group_quantizer.sv history_match.sv line_window.sv mode_select.sv pixel_fetch.sv predictor_choice.sv rate_control.sv substream_mux.sv slice_loop.sv slice_encoder.sv slice_encoder_mutant27.sv mutant27_miter.sv --top mutant27_miter
twin: read_slang -D MUTANT=slice_encoder_twin27 clock_gate_model.sv sram_model.sv balance_fifo.sv entropy_coder.sv group_predictor.sv group_quantizer.sv history_match.sv line_window.sv mode_select.sv pixel_fetch.sv predictor_choice.sv rate_control.sv substream_mux.sv slice_loop.sv slice_encoder.sv slice_encoder_twin27.sv mutant27_miter.sv --top mutant27_miter
hierarchy -top mutant27_miter
proc
flatten
select -set rtl_checks t:$check a:src=*.sv:* %i a:src=*_miter.sv:* %d a:src=*_facts.sv:* %d
chformal -remove @rtl_checks
memory -nomap
memory_map
opt_clean
tcl gate_model.tcl
write_json paired_in.json
exec -expect-return 0 -- python3 pair_model.py paired_in.json paired.json mutant27_registers.txt
design -reset
read_json paired.json
prep -top mutant27_miter

[files]
tests/formal/cells.v
tests/formal/clock_gate_model.sv
tests/formal/sram_model.sv
tests/formal/gate_model.tcl
tests/formal/pair_model.py
rtl/balance_fifo.sv
rtl/entropy_coder.sv
rtl/group_predictor.sv
rtl/group_quantizer.sv
rtl/history_match.sv
rtl/line_window.sv
rtl/mode_select.sv
rtl/pixel_fetch.sv
rtl/predictor_choice.sv
rtl/rate_control.sv
rtl/substream_mux.sv
rtl/slice_loop.sv
rtl/slice_encoder.sv
build/formal/mutants/slice_encoder_mutant27.sv
build/formal/mutants/slice_encoder_twin27.sv
build/formal/mutant27_registers.svh
build/formal/mutant27_registers.txt
tests/formal/slice_loop_facts.svh
tests/formal/slice_encoder_facts.svh
tests/formal/mutant27_miter.sv
