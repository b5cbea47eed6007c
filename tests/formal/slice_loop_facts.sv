// Single slice_loop for its invariants, with the inputs of the mutant 106 miter
`ifndef SCOPE
`define SCOPE slice_loop
`endif

module slice_loop_facts (
    input logic        clk,
    input logic        slice_enable,
    input logic        scan_en,
    input logic        rst_n,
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
    input logic [31:0] lb_rd_data,
    input logic        grp_ready
);

    `SCOPE u_loop (
        .clk              (clk),
        .gclk             (clk),
        .slice_enable     (slice_enable),
        .scan_en          (scan_en),
        .rst_n            (rst_n),
        .cfg_qp_init      (cfg_qp_init),
        .hl_valid         (hl_valid),
        .hl_line_number   (hl_line_number),
        .hl_first_line    (hl_first_line),
        .hl_timestamp     (hl_timestamp),
        .hl_header_error  (hl_header_error),
        .hl_crc_error     (hl_crc_error),
        .hl_done          (),
        .word_valid       (word_valid),
        .word_end         (word_end),
        .word_data        (word_data),
        .word_ready       (),
        .lb_wr_en         (),
        .lb_wr_addr       (),
        .lb_wr_data       (),
        .lb_rd_en         (),
        .lb_rd_addr       (),
        .lb_rd_data       (lb_rd_data),
        .grp_valid        (),
        .grp_ready        (grp_ready),
        .grp_index        (),
        .grp_last         (),
        .grp_mode         (),
        .grp_ich          (),
        .grp_ps           (),
        .grp_cs           (),
        .grp_res          (),
        .info_line_number (),
        .info_first_line  (),
        .info_header_error(),
        .info_crc_error   (),
        .info_timestamp   ()
    );

    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
        assume (slice_enable || scan_en);
    end

    `define LOOP u_loop
    `define FACT(condition) assert (condition)
    `include "slice_loop_facts.svh"

endmodule
