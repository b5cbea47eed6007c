// Miter of slice_encoder against mutant 27, whose slice clock gate has its
// enable pin tied high. One step is one edge of the ungated clk. Both copies
// take the clock gate model of clock_gate_model.sv and gate_model.tcl, and
// the macro models of sram_model.sv.
module mutant27_miter (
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

    slice_encoder u_original (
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

    `MUTANT u_mutant (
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

    // Reset in the first cycle
    logic first = 1'b1;

    always_ff @(posedge clk) begin
        first <= 1'b0;
    end

    always_comb begin
        if (first) begin
            assume (!rst_n);
        end
    end

    // Input store: a half-line stays offered until the cycle in which the
    // slice gives hl_done for it (descriptor_count in input_store.sv drops
    // only on hl_done). Reset drops it at once.
    logic offered;

    always_ff @(posedge clk) begin
        offered <= hl_valid && !u_original.hl_done;
    end

    always_comb begin
        if (!first && rst_n && offered) begin
            assume (hl_valid);
        end
    end

    // Macros: same read data while their pins have been the same
    always_comb begin
        assume (u_original.u_line_buffer.rd_data == u_mutant.u_line_buffer.rd_data);
        assume (u_original.u_rate_buffer.rd_data == u_mutant.u_rate_buffer.rd_data);

        assert (u_original.u_line_buffer.wr_en == u_mutant.u_line_buffer.wr_en);
        assert (u_original.u_line_buffer.rd_en == u_mutant.u_line_buffer.rd_en);
        if (u_original.u_line_buffer.wr_en) begin
            assert (u_original.u_line_buffer.wr_addr == u_mutant.u_line_buffer.wr_addr);
            assert (u_original.u_line_buffer.wr_data == u_mutant.u_line_buffer.wr_data);
        end
        if (u_original.u_line_buffer.rd_en) begin
            assert (u_original.u_line_buffer.rd_addr == u_mutant.u_line_buffer.rd_addr);
        end

        assert (u_original.u_rate_buffer.wr_en == u_mutant.u_rate_buffer.wr_en);
        if (u_original.u_rate_buffer.wr_en) begin
            assert (u_original.u_rate_buffer.wr_addr == u_mutant.u_rate_buffer.wr_addr);
            assert (u_original.u_rate_buffer.wr_data == u_mutant.u_rate_buffer.wr_data);
        end
    end

    // Every output in every cycle
    always_comb begin
        assert (u_original.hl_done == u_mutant.hl_done);
        assert (u_original.word_ready == u_mutant.word_ready);
        assert (u_original.chunk_valid == u_mutant.chunk_valid);
        assert (u_original.chunk_line_number == u_mutant.chunk_line_number);
        assert (u_original.chunk_first_line == u_mutant.chunk_first_line);
        assert (u_original.chunk_header_error == u_mutant.chunk_header_error);
        assert (u_original.chunk_crc_error == u_mutant.chunk_crc_error);
        assert (u_original.chunk_timestamp == u_mutant.chunk_timestamp);
        assert (u_original.chunk_lengths == u_mutant.chunk_lengths);
        assert (u_original.rb_rd_data == u_mutant.rb_rd_data);
    end

    // Configured QP
    // The mutant's qp_init follows cfg_qp_init in every cycle, the original's
    // only while its slice clock runs. Until group 0 enters, rate control
    // copies qp_init into qp and threshold in each cycle of its clock.
    logic clock_ran;

    always_ff @(posedge clk) begin
        clock_ran <= u_original.slice_enable || scan_en;
    end

    always_comb begin
        if (clock_ran) begin
            assert (u_original.u_loop.qp_init == u_mutant.u_loop.qp_init);
        end

        // A cycle after a stopped clock finds the original at rest
        if (!first && rst_n && !clock_ran) begin
            assert (!u_original.u_loop.u_pixel_fetch.line_open);
            assert (!u_original.u_loop.u_pixel_fetch.group_valid);
            assert (u_original.u_loop.u_pixel_fetch.queue_count == 3'd0);
            assert (!u_original.u_loop.in_l2 && !u_original.u_loop.in_l3);
        end

        // QP may differ only until the clock has run for a cycle, and no
        // group can enter before then
        if (u_original.u_loop.u_rate_control.qp != u_mutant.u_loop.u_rate_control.qp
                || u_original.u_loop.u_rate_control.threshold != u_mutant.u_loop.u_rate_control.threshold) begin
            assert (u_original.u_loop.group_first && !u_original.u_loop.in_l2 && !u_original.u_loop.in_l3);
            assert (!u_original.u_loop.u_pixel_fetch.group_valid);
            assert (u_original.u_loop.u_pixel_fetch.queue_count == 3'd0);
            assert (!u_original.u_loop.u_pixel_fetch.line_open || clock_ran);
        end
    end

    // The discard flag is loaded in every cycle from stage_last, which has no
    // reset, and is read only in a cycle with sums_valid.
    always_comb begin
        if (u_original.u_loop.u_predictor_choice.sums_valid) begin
            assert (u_original.u_loop.u_predictor_choice.sums_discard == u_mutant.u_loop.u_predictor_choice.sums_discard);
        end
    end

    // Invariants of the original, proven on it alone by slice_loop_facts.sby
    // and slice_encoder_facts.sby
    `define LOOP u_original.u_loop
    `define ENCODER u_original
    `define FACT(condition) assume (condition)
    `include "slice_loop_facts.svh"
    `include "slice_encoder_facts.svh"

    // Every other register
    `include "mutant27_registers.svh"

endmodule
