[tasks]
proof
cover
twin

[options]
proof: mode prove
twin: mode prove
cover: mode cover
cover: depth 20
timeout 2400

[engines]
proof: abc pdr
twin: abc pdr
cover: smtbmc yices

[script]
read_verilog -sv -lib cells.v
~twin: read_slang clock_gate_model.sv sram_model.sv balance_fifo.sv entropy_coder.sv group_predictor.sv group_quantizer.sv history_match.sv line_window.sv mode_select.sv pixel_fetch.sv predictor_choice.sv rate_control.sv substream_mux.sv slice_loop.sv slice_encoder.sv slice_encoder_facts.sv --top slice_encoder_facts
twin: read_slang -D SCOPE=slice_encoder_short_enable clock_gate_model.sv sram_model.sv balance_fifo.sv entropy_coder.sv group_predictor.sv group_quantizer.sv history_match.sv line_window.sv mode_select.sv pixel_fetch.sv predictor_choice.sv rate_control.sv substream_mux.sv slice_loop.sv slice_encoder_short_enable.sv slice_encoder_facts.sv --top slice_encoder_facts
hierarchy -top slice_encoder_facts
proc
flatten
select -set rtl_checks t:$check a:src=*.sv:* %i a:src=*_miter.sv:* %d a:src=*_facts.sv:* %d
chformal -remove @rtl_checks
memory -nomap
memory_map
opt_clean
tcl gate_model.tcl
prep -top slice_encoder_facts

[files]
tests/formal/cells.v
tests/formal/clock_gate_model.sv
tests/formal/sram_model.sv
tests/formal/gate_model.tcl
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
build/formal/mutants/slice_encoder_short_enable.sv
tests/formal/slice_loop_facts.svh
tests/formal/slice_encoder_facts.svh
tests/formal/slice_encoder_facts.sv
