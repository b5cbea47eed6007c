// Loop stage L1: prediction of the three pixels of a group.
// Each sample gets the modified-median prediction from its left neighbor in
// the previous group and the previous line, and the block prediction from the
// previous line with the vector chosen two groups earlier. Since the left
// neighbor comes straight from the previous group's commit, the residual of
// every candidate is formed beside the compares that pick the median, and a
// one-hot select takes the chosen one. The residual's sign and its magnitude
// plus half a quantizer step are registered for L2.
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

    // c - b as a ripple subtractor, since it does not wait for the left
    // neighbor and a fast adder would take twice the cells
    function automatic logic [8:0] above_step_of(
        input logic [7:0] b,
        input logic [7:0] c
    );
        logic [8:0] x;
        logic [8:0] y;
        logic       carry;

        x     = {1'b0, c};
        y     = {1'b1, ~b};
        carry = 1'b1;

        for (int i = 0; i < 9; i++) begin
            above_step_of[i] = x[i] ^ y[i] ^ carry;
            carry            = (x[i] & y[i]) | ((x[i] | y[i]) & carry);
        end
    endfunction

    // Sign of the residual, and its magnitude with half a step added. The
    // magnitude of a negative residual is its ones' complement plus one, and
    // the one joins the half step, so that a single adder remains.
    function automatic logic [9:0] rounded_residual(
        input logic [8:0] difference,
        input logic [2:0] level
    );
        logic       sign;
        logic [8:0] offset;

        sign = difference[8];

        case (level)
            3'd0:    offset = {8'd0, sign};
            3'd1:    offset = sign ? 9'd2 : 9'd1;
            default: offset = (9'd1 << (level - 3'd1)) | {8'd0, sign};
        endcase

        rounded_residual = {sign, {1'b0, difference[7:0] ^ {8{sign}}} + offset};
    endfunction

    // Prediction of one sample from its left neighbor a, the pixel above b,
    // the pixel above-left c and the block candidate. Only a comes from the
    // loop, so each residual with a is formed directly from a, including the
    // residual o - a + (c - b) of the median's a + b - c, whose three terms
    // pass one level of full adders before the carry chain. The block
    // candidate and b share one residual, since the choice settles early
    // which of them can be taken.
    function automatic logic [24:0] predicted(
        input logic [7:0] original,
        input logic [7:0] a,
        input logic [7:0] b,
        input logic [7:0] c,
        input logic [8:0] above_step,
        input logic [7:0] block,
        input logic       use_block,
        input logic       no_left
    );
        logic [8:0] residual_a;
        logic [8:0] not_a;
        logic [8:0] middle_sum;
        logic [8:0] middle_carry;
        logic [8:0] residual_middle;
        logic [7:0] fixed;
        logic [8:0] residual_fixed;
        logic [7:0] middle;
        logic       a_below_b;
        logic       above_high;
        logic       below_low;
        logic       pick_a;
        logic       pick_b;
        logic       pick_middle;
        logic       take_a;
        logic       take_fixed;
        logic       take_middle;
        logic [7:0] median_value;
        logic [7:0] prediction_value;
        logic [8:0] residual_value;

        // Residual of every candidate
        residual_a      = {1'b0, original} - {1'b0, a};
        not_a           = {1'b1, ~a};
        middle_sum      = {1'b0, original} ^ not_a ^ above_step;
        middle_carry    = (({1'b0, original} & not_a) | ({1'b0, original} & above_step) | (not_a & above_step)) << 1;
        residual_middle = middle_sum + middle_carry + 9'd1;
        fixed           = use_block ? block : b;
        residual_fixed  = {1'b0, original} - {1'b0, fixed};
        middle          = a - above_step[7:0];

        // Median: low when c is at least the high, high when c is at most the low
        a_below_b   = (a < b);
        above_high  = a_below_b ? (c >= b) : (c >= a);
        below_low   = a_below_b ? (c <= a) : (c <= b);
        pick_a      = !no_left && (above_high ? a_below_b : (below_low && !a_below_b));
        pick_b      = no_left || (above_high ? !a_below_b : (below_low && a_below_b));
        pick_middle = !no_left && !above_high && !below_low;

        median_value = ({8{pick_a}} & a) | ({8{pick_b}} & b) | ({8{pick_middle}} & middle);

        // One-hot select of the prediction and its residual
        take_a      = !use_block && pick_a;
        take_middle = !use_block && pick_middle;
        take_fixed  = use_block || pick_b;

        prediction_value = ({8{take_a}} & a) | ({8{take_middle}} & middle) | ({8{take_fixed}} & fixed);
        residual_value   = ({9{take_a}} & residual_a) | ({9{take_middle}} & residual_middle)
                           | ({9{take_fixed}} & residual_fixed);

        predicted = {median_value, prediction_value, residual_value};
    endfunction

    logic [5:0][7:0] original;
    logic [5:0][7:0] median_value;
    logic [5:0][7:0] prediction_value;
    logic [5:0][8:0] residual_value;
    logic [5:0][8:0] magnitude_value;
    logic [5:0]      negative_value;
    logic            use_block;

    assign use_block = (choice != CHOICE_MEDIAN);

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
        logic [7:0] block_y;
        logic [7:0] block_c;
        logic [8:0] step_y;
        logic [8:0] step_c;

        assign original[i]   = pixels[i][15:8];
        assign original[3+i] = pixels[i][7:0];

        // Neighbors: Y from 3g-1, C from the left pixel of its own kind.
        // Group 0 has no left neighbor, and its median is the pixel above.
        assign b_y = above_y[i+2];
        assign b_c = above_c[i+2];
        assign a_y = left_last[15:8];
        assign c_y = above_y[1];

        if (i == 1) begin : g_odd
            assign a_c    = left_last[7:0];
            assign c_c    = above_c[1];
            assign step_c = flat ? 9'd0 : above_step_of(previous[i+2][7:0], previous[1][7:0]);
        end else begin : g_even
            assign a_c    = left_middle_chroma;
            assign c_c    = above_c[0];
            assign step_c = flat ? 9'd0 : above_step_of(previous[i+2][7:0], previous[0][7:0]);
        end

        // c - b from the previous line as read, which is 0 on a flat line
        assign step_y = flat ? 9'd0 : above_step_of(previous[i+2][15:8], previous[1][15:8]);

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
                CHOICE_LEFT: begin
                    block_y = left_y;
                    block_c = left_c;
                end
                CHOICE_ABOVE: begin
                    block_y = b_y;
                    block_c = b_c;
                end
                default: begin
                    block_y = right_y;
                    block_c = right_c;
                end
            endcase
        end

        assign {median_value[i], prediction_value[i], residual_value[i]} =
            predicted(original[i], a_y, b_y, c_y, step_y, block_y, use_block, first);
        assign {median_value[3+i], prediction_value[3+i], residual_value[3+i]} =
            predicted(original[3+i], a_c, b_c, c_c, step_c, block_c, use_block, first);
    end

    // Residuals
    for (genvar s = 0; s < 6; s++) begin : g_sample
        assign {negative_value[s], magnitude_value[s]} = rounded_residual(residual_value[s],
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
