[tasks]
proof
twin

[options]
mode prove
proof: depth 3
twin: depth 12
timeout 900

[engines]
proof: smtbmc yices
twin: smtbmc yices

[script]
read_verilog -sv -lib cells.v
proof: read_slang sram_model.sv store_word_fifo.sv input_store.sv input_store_facts.sv --top input_store_facts
twin: read_slang -D SCOPE=input_store_early_release sram_model.sv store_word_fifo.sv input_store_early_release.sv input_store_facts.sv --top input_store_facts
prep -top input_store_facts

[files]
tests/formal/cells.v
tests/formal/sram_model.sv
rtl/store_word_fifo.sv
rtl/input_store.sv
build/formal/mutants/input_store_early_release.sv
tests/formal/input_store_facts.sv
