// Single slice_encoder for its invariants, with the inputs of the mutant 27 miter
`ifndef SCOPE
`define SCOPE slice_encoder
`endif

module slice_encoder_facts (
    input logic        clk,
    input logic        rst_n,
    input logic        scan_en,
    input logic [3:0]  cfg_qp_init,
    input logic        hl_valid,
    input logic [10:0] hl_line_number,
    input logic        hl_first_line,
    input logic [31:0] hl_timestamp,
    input logic        hl_header_error,
    input logic        hl_crc_error,
    input logic        word_valid,
    input logic        word_end,
    input logic [31:0] word_data,
    input logic        chunk_taken,
    input logic [7:0]  copy_pointer,
    input logic        rb_rd_en,
    input logic [7:0]  rb_rd_addr
);

    `SCOPE u_encoder (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .cfg_qp_init       (cfg_qp_init),
        .hl_valid          (hl_valid),
        .hl_line_number    (hl_line_number),
        .hl_first_line     (hl_first_line),
        .hl_timestamp      (hl_timestamp),
        .hl_header_error   (hl_header_error),
        .hl_crc_error      (hl_crc_error),
        .hl_done           (),
        .word_valid        (word_valid),
        .word_end          (word_end),
        .word_data         (word_data),
        .word_ready        (),
        .chunk_valid       (),
        .chunk_line_number (),
        .chunk_first_line  (),
        .chunk_header_error(),
        .chunk_crc_error   (),
        .chunk_timestamp   (),
        .chunk_lengths     (),
        .chunk_taken       (chunk_taken),
        .copy_pointer      (copy_pointer),
        .rb_rd_en          (rb_rd_en),
        .rb_rd_addr        (rb_rd_addr),
        .rb_rd_data        ()
    );

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    // Input store: a half-line stays offered until the cycle of its hl_done
    logic offered;

    always_ff @(posedge clk) begin
        offered <= hl_valid && !u_encoder.hl_done;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
        if (!first && rst_n && offered) begin
            assume (hl_valid);
        end
    end

    // Reach of the assumptions, checked by the cover task
    always_comb begin
        cover (u_encoder.u_loop.recon_new && !first);
    end

    `define LOOP u_encoder.u_loop
    `define FACT(condition) assume (condition)
    `include "slice_loop_facts.svh"
    `undef FACT

    `define ENCODER u_encoder
    `define FACT(condition) assert (condition)
    `include "slice_encoder_facts.svh"

endmodule
