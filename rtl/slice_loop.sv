// Reconstruct loop of a slice encoder.
// Pixels from the input store are gathered into groups of three, and one group
// at a time passes through three one-cycle stages: prediction and history
// compare (L1), quantization and history select (L2), then mode choice and
// rate control (L3). The commit at the end of L3 updates the reconstruction,
// history, QP and the other coder state that the next group enters L1 with,
// and hands the group's record to the entropy coder. A record that is not
// taken holds L3 and with it the whole loop.
module slice_loop (
    input  logic        clk,
    input  logic        gclk,
    input  logic        slice_enable,
    input  logic        scan_en,
    input  logic        rst_n,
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

    output logic        lb_wr_en,
    output logic [8:0]  lb_wr_addr,
    output logic [31:0] lb_wr_data,
    output logic        lb_rd_en,
    output logic [8:0]  lb_rd_addr,
    input  logic [31:0] lb_rd_data,

    output logic        grp_valid,
    input  logic        grp_ready,
    output logic [8:0]  grp_index,
    output logic        grp_last,
    output logic [1:0]  grp_mode,
    output logic [14:0] grp_ich,
    output logic [15:0] grp_ps,
    output logic [15:0] grp_cs,
    output logic [53:0] grp_res,

    output logic [10:0] info_line_number,
    output logic        info_first_line,
    output logic        info_header_error,
    output logic        info_crc_error,
    output logic [31:0] info_timestamp
);

    localparam logic [1:0] MODE_P     = 2'd0;
    localparam logic [1:0] MODE_ICH   = 2'd2;
    localparam logic [8:0] LAST_GROUP = 9'd319;

    // Pixel fetch
    logic        group_valid;
    logic [47:0] group_pixels;
    logic        group_flat;
    logic        go;
    logic        fetch_busy;

    pixel_fetch u_pixel_fetch (
        .clk              (gclk),
        .rst_n            (rst_n),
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
        .group_valid      (group_valid),
        .group_pixels     (group_pixels),
        .group_flat       (group_flat),
        .group_take       (go),
        .fetch_busy       (fetch_busy),
        .info_line_number (info_line_number),
        .info_first_line  (info_first_line),
        .info_header_error(info_header_error),
        .info_crc_error   (info_crc_error),
        .info_timestamp   (info_timestamp)
    );

    // Stage sequence
    // One group is in the loop at a time. It enters L1 in the cycle after the
    // previous group's commit at the earliest, so the stage registers hold
    // their group until the next group passes them.
    logic window_ready;
    logic in_l2;
    logic in_l3;
    logic commit;
    logic recon_new;

    assign go     = group_valid && window_ready && !in_l2 && !in_l3;
    assign commit = in_l3 && (!grp_valid || grp_ready);

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            in_l2     <= 1'b0;
            in_l3     <= 1'b0;
            recon_new <= 1'b0;
        end else begin
            in_l2     <= go;
            in_l3     <= in_l2 || (in_l3 && !commit);
            recon_new <= commit;
        end
    end

    // Group position in the half-line
    // The first-group flag is kept inverted, so that it comes from a flop
    // that resets to 0, whose output is faster into the L1 prediction.
    logic [8:0] group_index;
    logic       group_inside;
    logic       group_first;
    logic       group_last;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            group_index  <= '0;
            group_inside <= 1'b0;
            group_last   <= 1'b0;
        end else if (commit) begin
            group_index  <= group_last ? '0 : group_index + 9'd1;
            group_inside <= !group_last;
            group_last   <= (group_index == LAST_GROUP - 9'd1);
        end
    end

    assign group_first = !group_inside;

    // Flags of the group in the loop, held until the choice has used them
    logic stage_first;
    logic stage_last;
    logic stage_flat;

    always_ff @(posedge gclk) begin
        if (go) begin
            stage_first <= group_first;
            stage_last  <= group_last;
            stage_flat  <= group_flat;
        end
    end

    // Previous line
    logic [9:0][15:0] window;
    logic [2:0][15:0] recon;

    line_window u_line_window (
        .clk          (gclk),
        .rst_n        (rst_n),
        .slice_enable (slice_enable),
        .reads_allowed(fetch_busy),
        .shift        (go),
        .window_ready (window_ready),
        .window       (window),
        .recon_new    (recon_new),
        .group_odd    (grp_index[0]),
        .recon        (recon),
        .lb_wr_en     (lb_wr_en),
        .lb_wr_addr   (lb_wr_addr),
        .lb_wr_data   (lb_wr_data),
        .lb_rd_en     (lb_rd_en),
        .lb_rd_addr   (lb_rd_addr),
        .lb_rd_data   (lb_rd_data)
    );

    // Configured QP, registered beside the loop
    logic [3:0] qp_init;

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            qp_init <= 4'd4;
        end else begin
            qp_init <= (cfg_qp_init > 4'd14) ? 4'd14 : cfg_qp_init;
        end
    end

    // L1
    logic [3:0]       qp_now;
    logic [6:0]       threshold;
    logic [1:0]       choice;
    logic [5:0][7:0]  prediction;
    logic [5:0][7:0]  median;
    logic [5:0][8:0]  magnitude;
    logic [5:0]       negative;

    group_predictor u_group_predictor (
        .clk               (gclk),
        .load              (go),
        .pixels            (group_pixels),
        .previous          (window[9:3]),
        .flat              (group_flat),
        .left_middle_chroma(recon[1][7:0]),
        .left_last         (recon[2]),
        .choice            (choice),
        .first             (group_first),
        .last              (group_last),
        .qp                (qp_now),
        .prediction        (prediction),
        .median            (median),
        .magnitude         (magnitude),
        .negative          (negative)
    );

    // History, compared in L1 and L2 and selected in L2 and L3
    logic [2:0][15:0] recon_value;
    logic [2:0][4:0]  ich_index;
    logic [2:0][15:0] ich_entry;
    logic             all_match;

    history_match u_history_match (
        .clk         (clk),
        .gclk        (gclk),
        .slice_enable(slice_enable),
        .scan_en     (scan_en),
        .rst_n       (rst_n),
        .start       (go),
        .second      (in_l2),
        .push        (commit),
        .clear       (group_last),
        .pixels      (group_pixels),
        .threshold   (threshold),
        .recon       (recon_value),
        .index       (ich_index),
        .entry       (ich_entry),
        .all_match   (all_match)
    );

    // L2
    logic [3:0][3:0]  size_prediction;
    logic [5:0][8:0]  residual;
    logic [5:0][7:0]  p_recon;
    logic [3:0][3:0]  residual_size;
    logic [3:0][3:0]  coded_size;
    logic [3:0][4:0]  unit_bits;

    group_quantizer u_group_quantizer (
        .clk            (gclk),
        .start          (go),
        .load           (in_l2),
        .qp             (qp_now),
        .odd            (group_index[0]),
        .size_prediction(size_prediction),
        .prediction     (prediction),
        .magnitude      (magnitude),
        .negative       (negative),
        .residual       (residual),
        .recon          (p_recon),
        .residual_size  (residual_size),
        .coded_size     (coded_size),
        .unit_bits      (unit_bits)
    );

    // L3
    logic [3:0][10:0] headroom;
    logic [1:0]       mode;
    logic [6:0]       p_bits;
    logic [6:0]       mode_bits;

    mode_select u_mode_select (
        .all_match(all_match),
        .unit_bits(unit_bits),
        .headroom (headroom),
        .mode     (mode),
        .p_bits   (p_bits),
        .mode_bits(mode_bits)
    );

    rate_control u_rate_control (
        .clk            (gclk),
        .rst_n          (rst_n),
        .start          (go),
        .waiting        (group_first && !in_l2 && !in_l3),
        .qp_init        (qp_init),
        .select         (in_l2),
        .commit         (commit),
        .last           (group_last),
        .turn_two       (group_index[1:0] == 2'd3),
        .mode           (mode),
        .p_bits         (p_bits),
        .mode_bits      (mode_bits),
        .unit_bits      (unit_bits),
        .residual_size  (residual_size),
        .qp_now         (qp_now),
        .threshold      (threshold),
        .size_prediction(size_prediction),
        .headroom       (headroom)
    );

    // Reconstruction by mode, as a flat AND-OR
    logic is_p;
    logic is_ich;
    logic is_skip;

    assign is_p    = (mode == MODE_P);
    assign is_ich  = (mode == MODE_ICH);
    assign is_skip = !is_p && !is_ich;

    for (genvar i = 0; i < 3; i++) begin : g_recon
        assign recon_value[i] = ({16{is_p}} & {p_recon[i], p_recon[3+i]})
                                | ({16{is_ich}} & ich_entry[i])
                                | ({16{is_skip}} & {prediction[i], prediction[3+i]});
    end

    always_ff @(posedge gclk) begin
        if (commit) begin
            recon <= recon_value;
        end
    end

    // Predictor choice for the group after the next
    predictor_choice u_predictor_choice (
        .clk        (gclk),
        .rst_n      (rst_n),
        .recon_new(recon_new),
        .commit   (commit),
        .line_end (group_last),
        .discard  (stage_last || group_last),
        .recon    (recon),
        .median   (median),
        .previous (window[6:0]),
        .flat     (stage_flat),
        .first    (stage_first),
        .last     (stage_last),
        .choice   (choice)
    );

    // Record to the entropy coder
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            grp_valid <= 1'b0;
        end else if (commit) begin
            grp_valid <= 1'b1;
        end else if (grp_ready) begin
            grp_valid <= 1'b0;
        end
    end

    always_ff @(posedge gclk) begin
        if (commit) begin
            grp_index <= group_index;
            grp_last  <= group_last;
            grp_mode  <= mode;
            grp_ich   <= {ich_index[0], ich_index[1], ich_index[2]};
            grp_ps    <= size_prediction;
            grp_cs    <= coded_size;
            grp_res   <= residual;
        end
    end

endmodule
