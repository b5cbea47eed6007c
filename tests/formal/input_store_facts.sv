// Input store alone, for the guarantee that the mutant 27 proofs assume of it
`ifndef SCOPE
`define SCOPE input_store
`endif

module input_store_facts (
    input logic        clk,
    input logic        rst_n,
    input logic        cfg_enable,
    input logic [31:0] ptp_time_lo,
    input logic        line_start,
    input logic [10:0] line_number,
    input logic        line_first,
    input logic [1:0]  pay_count,
    input logic [31:0] pay_data0,
    input logic [31:0] pay_data1,
    input logic        line_end,
    input logic        line_header_error,
    input logic        line_crc_error,
    input logic [1:0]  hl_done,
    input logic [1:0]  word_ready,
    input logic        order_ready
);

    `SCOPE u_store (
        .clk              (clk),
        .rst_n            (rst_n),
        .cfg_enable       (cfg_enable),
        .ptp_time_lo      (ptp_time_lo),
        .line_start       (line_start),
        .line_number      (line_number),
        .line_first       (line_first),
        .pay_count        (pay_count),
        .pay_data0        (pay_data0),
        .pay_data1        (pay_data1),
        .line_end         (line_end),
        .line_header_error(line_header_error),
        .line_crc_error   (line_crc_error),
        .hl_valid         (),
        .hl_line_number   (),
        .hl_first_line    (),
        .hl_timestamp     (),
        .hl_header_error  (),
        .hl_crc_error     (),
        .hl_done          (hl_done),
        .word_valid       (),
        .word_end         (),
        .word_data        (),
        .word_ready       (word_ready),
        .order_valid      (),
        .order_slice      (),
        .order_ready      (order_ready),
        .ev_line_dropped  ()
    );

    logic       first = 1'b1;
    logic [1:0] offered;

    always_ff @(posedge clk) begin
        first   <= 1'b0;
        offered <= u_store.hl_valid & ~hl_done;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
        // The slice's own guarantee, proven by slice_encoder_facts.sby. The
        // store's guarantee needs it only in earlier cycles, so the two
        // proofs together hold by induction on time.
        if (rst_n) begin
            assume ((hl_done & ~u_store.hl_valid) == 2'b00);
        end

        assert (u_store.descriptor_count[0] != 2'd3);
        assert (u_store.descriptor_count[1] != 2'd3);

        // A half-line stays offered until the cycle of its hl_done
        if (!first && rst_n) begin
            assert ((offered & ~u_store.hl_valid) == 2'b00);
        end
    end

endmodule
