// Loop stage L1: prediction of the three pixels of a group.
// Each sample gets the modified-median prediction from its left neighbor in
// the previous group and the previous line, and the block prediction from the
// previous line with the vector chosen two groups earlier. The residual's
// sign and its magnitude plus half a quantizer step are registered for L2.
// Samples 0 to 2 are the Y and 3 to 5 the C of pixels 0 to 2.
module group_predictor (
    input  logic             clk,
    input  logic             load,

    input  logic [2:0][15:0] pixels,
    input  logic [6:0][15:0] previous,
    input  logic             flat,
    input  logic [7:0]       left_middle_chroma,
    input  logic [15:0]      left_last,
    input  logic [1:0]       choice,
    input  logic             first,
    input  logic             last,
    input  logic [3:0]       qp,

    output logic [5:0][7:0]  prediction,
    output logic [5:0][7:0]  median,
    output logic [5:0][8:0]  magnitude,
    output logic [5:0]       negative
);

    localparam logic [1:0] CHOICE_MEDIAN = 2'd0;
    localparam logic [1:0] CHOICE_LEFT   = 2'd1;
    localparam logic [1:0] CHOICE_ABOVE  = 2'd2;

    // Previous line at 3g-2 .. 3g+4, flat on the first line of a frame
    logic [6:0][7:0] above_y;
    logic [6:0][7:0] above_c;

    for (genvar j = 0; j < 7; j++) begin : g_above
        assign above_y[j] = flat ? 8'd128 : previous[j][15:8];
        assign above_c[j] = flat ? 8'd128 : previous[j][7:0];
    end

    // Quantizer steps
    logic [2:0] level_y;
    logic [2:0] level_c;

    // QP is at most 14, so level_c is at most 7
    assign level_y = qp[3:1];
    assign level_c = qp[3:1] + {2'd0, qp[0]};

    function automatic logic [7:0] modified_median(
        input logic [7:0] a,
        input logic [7:0] b,
        input logic [7:0] c
    );
        logic [7:0] low;
        logic [7:0] high;

        low  = (a < b) ? a : b;
        high = (a < b) ? b : a;

        if (c >= high) begin
            modified_median = low;
        end else if (c <= low) begin
            modified_median = high;
        end else begin
            modified_median = a + b - c;
        end
    endfunction

    // Sign of the residual, and its magnitude with half a step added. The
    // magnitude of a negative residual is its ones' complement plus one, and
    // the one joins the half step, so that a single adder remains.
    function automatic logic [9:0] rounded_residual(
        input logic [7:0] original,
        input logic [7:0] predicted,
        input logic [2:0] level
    );
        logic [8:0] difference;
        logic       sign;
        logic [8:0] offset;

        difference = {1'b0, original} - {1'b0, predicted};
        sign       = difference[8];

        case (level)
            3'd0:    offset = {8'd0, sign};
            3'd1:    offset = sign ? 9'd2 : 9'd1;
            default: offset = (9'd1 << (level - 3'd1)) | {8'd0, sign};
        endcase

        rounded_residual = {sign, {1'b0, difference[7:0] ^ {8{sign}}} + offset};
    endfunction

    logic [5:0][7:0] original;
    logic [5:0][7:0] median_value;
    logic [5:0][7:0] prediction_value;
    logic [5:0][8:0] magnitude_value;
    logic [5:0]      negative_value;

    for (genvar i = 0; i < 3; i++) begin : g_pixel
        logic [7:0] a_y;
        logic [7:0] b_y;
        logic [7:0] c_y;
        logic [7:0] a_c;
        logic [7:0] b_c;
        logic [7:0] c_c;
        logic [7:0] left_y;
        logic [7:0] left_c;
        logic [7:0] right_y;
        logic [7:0] right_c;

        assign original[i]   = pixels[i][15:8];
        assign original[3+i] = pixels[i][7:0];

        // Neighbors: Y from 3g-1, C from the left pixel of its own kind.
        // Group 0 has no left neighbor, and its median is the pixel above.
        assign b_y = above_y[i+2];
        assign b_c = above_c[i+2];
        assign a_y = left_last[15:8];
        assign c_y = above_y[1];

        if (i == 1) begin : g_odd
            assign a_c = left_last[7:0];
            assign c_c = above_c[1];
        end else begin : g_even
            assign a_c = left_middle_chroma;
            assign c_c = above_c[0];
        end

        assign median_value[i]   = first ? b_y : modified_median(a_y, b_y, c_y);
        assign median_value[3+i] = first ? b_c : modified_median(a_c, b_c, c_c);

        // Block vectors, replaced by the pixel above outside the half-line
        if (i < 2) begin : g_left_edge
            assign left_y = first ? b_y : above_y[i];
            assign left_c = first ? b_c : above_c[i];
        end else begin : g_left_inside
            assign left_y = above_y[i];
            assign left_c = above_c[i];
        end

        if (i == 0) begin : g_right_inside
            assign right_y = above_y[i+4];
            assign right_c = above_c[i+4];
        end else begin : g_right_edge
            assign right_y = last ? b_y : above_y[i+4];
            assign right_c = last ? b_c : above_c[i+4];
        end

        always_comb begin
            case (choice)
                CHOICE_MEDIAN: begin
                    prediction_value[i]   = median_value[i];
                    prediction_value[3+i] = median_value[3+i];
                end
                CHOICE_LEFT: begin
                    prediction_value[i]   = left_y;
                    prediction_value[3+i] = left_c;
                end
                CHOICE_ABOVE: begin
                    prediction_value[i]   = b_y;
                    prediction_value[3+i] = b_c;
                end
                default: begin
                    prediction_value[i]   = right_y;
                    prediction_value[3+i] = right_c;
                end
            endcase
        end
    end

    // Residuals
    for (genvar s = 0; s < 6; s++) begin : g_sample
        assign {negative_value[s], magnitude_value[s]} = rounded_residual(original[s], prediction_value[s],
                                                                          (s < 3) ? level_y : level_c);
    end

    always_ff @(posedge clk) begin
        if (load) begin
            prediction <= prediction_value;
            median     <= median_value;
            magnitude  <= magnitude_value;
            negative   <= negative_value;
        end
    end

endmodule
