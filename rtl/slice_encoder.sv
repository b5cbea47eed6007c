// Slice encoder: codes one half-line of 960 pixels into a 240-word chunk.
// The loop predicts, quantizes and chooses the mode of each group against the
// previous line in the line buffer. The entropy coder splits each group into
// four units over the substreams, and the multiplexer writes the packed words
// into the rate buffer, from which the talker copies the finished chunk.
module slice_encoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  cfg_qp_init,

    input  logic        hl_valid,
    input  logic [10:0] hl_line_number,
    input  logic        hl_first_line,
    input  logic [31:0] hl_timestamp,
    input  logic        hl_header_error,
    input  logic        hl_crc_error,
    output logic        hl_done,
    input  logic        word_valid,
    input  logic        word_end,
    input  logic [31:0] word_data,
    output logic        word_ready,

    output logic        chunk_valid,
    output logic [10:0] chunk_line_number,
    output logic        chunk_first_line,
    output logic        chunk_header_error,
    output logic        chunk_crc_error,
    output logic [31:0] chunk_timestamp,
    output logic [23:0] chunk_lengths,
    input  logic        chunk_taken,
    input  logic [7:0]  copy_pointer,
    input  logic        rb_rd_en,
    input  logic [7:0]  rb_rd_addr,
    output logic [31:0] rb_rd_data
);

    // Slice clock gate
    logic gclk;
    logic slice_enable;

    clock_gate u_slice_gate (
        .clk        (clk),
        .enable     (slice_enable),
        .test_enable(scan_en),
        .gclk       (gclk)
    );

    // Loop core and line buffer
    logic        lb_wr_en;
    logic [8:0]  lb_wr_addr;
    logic [31:0] lb_wr_data;
    logic        lb_rd_en;
    logic [8:0]  lb_rd_addr;
    logic [31:0] lb_rd_data;

    logic        grp_valid;
    logic        grp_ready;
    logic        grp_last;
    logic [1:0]  grp_mode;
    logic [14:0] grp_ich;
    logic [15:0] grp_ps;
    logic [15:0] grp_cs;
    logic [53:0] grp_res;
    logic [10:0] info_line_number;
    logic        info_first_line;
    logic        info_header_error;
    logic        info_crc_error;
    logic [31:0] info_timestamp;

    // Only the low four bits of the group index set the substream rotation
    /* verilator lint_off UNUSEDSIGNAL */
    logic [8:0]  grp_index;
    /* verilator lint_on UNUSEDSIGNAL */

    slice_loop u_loop (
        .clk              (clk),
        .gclk             (gclk),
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
        .hl_done          (hl_done),
        .word_valid       (word_valid),
        .word_end         (word_end),
        .word_data        (word_data),
        .word_ready       (word_ready),
        .lb_wr_en         (lb_wr_en),
        .lb_wr_addr       (lb_wr_addr),
        .lb_wr_data       (lb_wr_data),
        .lb_rd_en         (lb_rd_en),
        .lb_rd_addr       (lb_rd_addr),
        .lb_rd_data       (lb_rd_data),
        .grp_valid        (grp_valid),
        .grp_ready        (grp_ready),
        .grp_index        (grp_index),
        .grp_last         (grp_last),
        .grp_mode         (grp_mode),
        .grp_ich          (grp_ich),
        .grp_ps           (grp_ps),
        .grp_cs           (grp_cs),
        .grp_res          (grp_res),
        .info_line_number (info_line_number),
        .info_first_line  (info_first_line),
        .info_header_error(info_header_error),
        .info_crc_error   (info_crc_error),
        .info_timestamp   (info_timestamp)
    );

    // The macros stay on the ungated clock, so that their inverted read clock has no gate in front of it
    sram_512x32 u_line_buffer (
        .clk    (clk),
        .wr_en  (lb_wr_en),
        .wr_addr(lb_wr_addr),
        .wr_data(lb_wr_data),
        .rd_en  (lb_rd_en),
        .rd_addr(lb_rd_addr),
        .rd_data(lb_rd_data)
    );

    // Entropy coder
    logic             info_held;
    logic [3:0]       unit_room;
    logic             unit_move;
    logic [3:0][27:0] unit_bits;
    logic [3:0][4:0]  unit_length;
    logic             unit_last;
    logic             coder_busy;

    entropy_coder u_coder (
        .clk          (gclk),
        .rst_n        (rst_n),
        .grp_valid    (grp_valid),
        .grp_ready    (grp_ready),
        .grp_index_low(grp_index[3:0]),
        .grp_last     (grp_last),
        .grp_mode     (grp_mode),
        .grp_ich      (grp_ich),
        .grp_ps       (grp_ps),
        .grp_cs       (grp_cs),
        .grp_res      (grp_res),
        .last_allowed (!info_held),
        .unit_room    (unit_room),
        .unit_move    (unit_move),
        .unit_bits    (unit_bits),
        .unit_length  (unit_length),
        .unit_last    (unit_last),
        .busy         (coder_busy)
    );

    logic last_taken;

    assign last_taken = grp_valid && grp_ready && grp_last;

    // Balance FIFOs. Words of the next chunk wait here until the talker has
    // copied their addresses, and the higher regions are copied later, so
    // each substream gets four more entries than the one before.
    logic [3:0]       head_valid;
    logic [3:0][31:0] head_data;
    logic [3:0]       head_last;
    logic [3:0]       head_pop;
    logic [3:0]       fifo_busy;

    for (genvar s = 0; s < 4; s++) begin : g_substream
        balance_fifo #(
            .DEPTH(4 + 4 * s)
        ) u_fifo (
            .clk        (gclk),
            .rst_n      (rst_n),
            .unit_move  (unit_move),
            .unit_bits  (unit_bits[s]),
            .unit_length(unit_length[s]),
            .unit_last  (unit_last),
            .unit_room  (unit_room[s]),
            .head_valid (head_valid[s]),
            .head_data  (head_data[s]),
            .head_last  (head_last[s]),
            .head_pop   (head_pop[s]),
            .busy       (fifo_busy[s])
        );
    end

    // Substream multiplexer and chunk handshake
    logic        rb_wr_en;
    logic [7:0]  rb_wr_addr;
    logic [31:0] rb_wr_data;
    logic        mux_busy;

    substream_mux u_mux (
        .clk               (gclk),
        .rst_n             (rst_n),
        .head_valid        (head_valid),
        .head_data         (head_data),
        .head_last         (head_last),
        .head_pop          (head_pop),
        .info_load         (last_taken),
        .info_line_number  (info_line_number),
        .info_first_line   (info_first_line),
        .info_header_error (info_header_error),
        .info_crc_error    (info_crc_error),
        .info_timestamp    (info_timestamp),
        .info_held         (info_held),
        .rb_wr_en          (rb_wr_en),
        .rb_wr_addr        (rb_wr_addr),
        .rb_wr_data        (rb_wr_data),
        .chunk_valid       (chunk_valid),
        .chunk_line_number (chunk_line_number),
        .chunk_first_line  (chunk_first_line),
        .chunk_header_error(chunk_header_error),
        .chunk_crc_error   (chunk_crc_error),
        .chunk_timestamp   (chunk_timestamp),
        .chunk_lengths     (chunk_lengths),
        .chunk_taken       (chunk_taken),
        .copy_pointer      (copy_pointer),
        .busy              (mux_busy)
    );

    sram_256x32 u_rate_buffer (
        .clk    (clk),
        .wr_en  (rb_wr_en),
        .wr_addr(rb_wr_addr),
        .wr_data(rb_wr_data),
        .rd_en  (rb_rd_en),
        .rd_addr(rb_rd_addr),
        .rd_data(rb_rd_data)
    );

    // The loop gives hl_done back when it takes the end token, while up to 960
    // padded pixels and the last groups are still to come. We count half-lines
    // from hl_done to their last record, so the clock runs until they are out.
    logic [1:0] lines_open;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            lines_open <= '0;
        end else if (hl_done && !last_taken) begin
            lines_open <= lines_open + 2'd1;
        end else if (last_taken && !hl_done) begin
            lines_open <= lines_open - 2'd1;
        end
    end

    // Slice busy. The clock also runs during reset, so that the gated flops
    // see a clock edge while their reset is held from the start.
    assign slice_enable = !rst_n
                       || hl_valid
                       || lines_open != '0
                       || grp_valid
                       || coder_busy
                       || (|fifo_busy)
                       || mux_busy;

endmodule
