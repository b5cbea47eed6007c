// Miter of slice_loop against mutant 106, which loads stage_flat when go is low
module mutant106_miter (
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

    // One step is one edge of gclk. The history entries run on their own gate
    // from clk, which passes a subset of those edges, and no other flop of the
    // loop is on clk, so both clock inputs take the step clock.
    slice_loop u_original (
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

    `MUTANT u_mutant (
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

    // Reset in the first cycle, and the slice gate open at every step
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

    // Every output in every cycle
    always_comb begin
        assert (u_original.hl_done == u_mutant.hl_done);
        assert (u_original.word_ready == u_mutant.word_ready);
        assert (u_original.lb_wr_en == u_mutant.lb_wr_en);
        assert (u_original.lb_wr_addr == u_mutant.lb_wr_addr);
        assert (u_original.lb_wr_data == u_mutant.lb_wr_data);
        assert (u_original.lb_rd_en == u_mutant.lb_rd_en);
        assert (u_original.lb_rd_addr == u_mutant.lb_rd_addr);
        assert (u_original.grp_valid == u_mutant.grp_valid);
        assert (u_original.grp_index == u_mutant.grp_index);
        assert (u_original.grp_last == u_mutant.grp_last);
        assert (u_original.grp_mode == u_mutant.grp_mode);
        assert (u_original.grp_ich == u_mutant.grp_ich);
        assert (u_original.grp_ps == u_mutant.grp_ps);
        assert (u_original.grp_cs == u_mutant.grp_cs);
        assert (u_original.grp_res == u_mutant.grp_res);
        assert (u_original.info_line_number == u_mutant.info_line_number);
        assert (u_original.info_first_line == u_mutant.info_first_line);
        assert (u_original.info_header_error == u_mutant.info_header_error);
        assert (u_original.info_crc_error == u_mutant.info_crc_error);
        assert (u_original.info_timestamp == u_mutant.info_timestamp);
    end

    // Invariants of the original, proven on it alone by slice_loop_facts.sby
    `define LOOP u_original
    `define FACT(condition) assume (condition)
    `include "slice_loop_facts.svh"

    // The mutant's flag follows group_flat from L3 on, which then holds the
    // flag of the group in the loop, or of the next group. The two differ
    // only at the last group of a half-line, whose sums the choice discards.
    logic flags_match;
    logic words_match;

    assign flags_match = u_original.stage_flat == u_mutant.stage_flat;
    assign words_match = u_original.u_predictor_choice.left_words == u_mutant.u_predictor_choice.left_words
                      && u_original.u_predictor_choice.above_words == u_mutant.u_predictor_choice.above_words
                      && u_original.u_predictor_choice.right_words == u_mutant.u_predictor_choice.right_words;

    always_comb begin
        if ((u_original.in_l3 || u_original.recon_new) && !u_original.stage_last) begin
            assert (flags_match);
        end
        if (u_original.u_predictor_choice.sums_valid && !u_original.u_predictor_choice.sums_discard) begin
            assert (words_match);
        end
    end

    // Every other register
    `include "mutant106_registers.svh"

endmodule
