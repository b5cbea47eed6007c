[tasks]
mutant
twin

[options]
mode prove
mutant: depth 4
twin: depth 8
timeout 600

[engines]
mutant: smtbmc yices
twin: smtbmc --keep-going yices

[script]
mutant: read_slang -D MUTANT=packet_builder_mutant2 packet_builder.sv packet_builder_mutant2.sv mutant2_miter.sv --top mutant2_miter
twin: read_slang -D MUTANT=packet_builder_twin2 packet_builder.sv packet_builder_twin2.sv mutant2_miter.sv --top mutant2_miter
prep -top mutant2_miter

[files]
rtl/packet_builder.sv
build/formal/mutants/packet_builder_mutant2.sv
build/formal/mutants/packet_builder_twin2.sv
build/formal/mutant2_registers.svh
tests/formal/mutant2_miter.sv
