// Predictor choice, made beside the loop from the group two places back.
// In the cycle after a commit the differences between the group's
// reconstruction and its modified-median and three block predictions are
// compressed into a sum and a carry word for each predictor. In the next cycle
// these are added and the smallest sum decides the choice for the group after
// the next one. The first two groups of a half-line use the modified median.
module predictor_choice (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             recon_new,
    input  logic             commit,
    input  logic             line_end,
    input  logic             discard,
    input  logic [2:0][15:0] recon,
    input  logic [5:0][7:0]  median,
    input  logic [6:0][15:0] previous,
    input  logic             flat,
    input  logic             first,
    input  logic             last,

    output logic [1:0]       choice
);

    localparam logic [1:0] CHOICE_MEDIAN = 2'd0;
    localparam logic [1:0] CHOICE_LEFT   = 2'd1;
    localparam logic [1:0] CHOICE_ABOVE  = 2'd2;
    localparam logic [1:0] CHOICE_RIGHT  = 2'd3;

    // x - y as a sign and the difference's ones' complement when negative,
    // so that |x - y| is the value plus the sign. The differences have time
    // to spare, so they are ripple subtractors, which take half the cells of
    // the flow's fast adders.
    function automatic logic [8:0] difference(
        input logic [7:0] x,
        input logic [7:0] y
    );
        logic [7:0] value;
        logic       carry;

        carry = 1'b1;

        for (int i = 0; i < 8; i++) begin
            value[i] = x[i] ^ ~y[i] ^ carry;
            carry    = (x[i] & ~y[i]) | ((x[i] | ~y[i]) & carry);
        end

        difference = {~carry, value ^ {8{~carry}}};
    endfunction

    // Previous line at 3g-2 .. 3g+4
    logic [6:0][7:0] above_y;
    logic [6:0][7:0] above_c;

    for (genvar j = 0; j < 7; j++) begin : g_above
        assign above_y[j] = flat ? 8'd128 : previous[j][15:8];
        assign above_c[j] = flat ? 8'd128 : previous[j][7:0];
    end

    // Differences per sample
    logic [5:0][8:0] median_error;
    logic [5:0][8:0] left_error;
    logic [5:0][8:0] above_error;
    logic [5:0][8:0] right_error;

    for (genvar i = 0; i < 3; i++) begin : g_pixel
        logic [7:0] left_y;
        logic [7:0] left_c;
        logic [7:0] right_y;
        logic [7:0] right_c;

        if (i < 2) begin : g_left_edge
            assign left_y = first ? above_y[i+2] : above_y[i];
            assign left_c = first ? above_c[i+2] : above_c[i];
        end else begin : g_left_inside
            assign left_y = above_y[i];
            assign left_c = above_c[i];
        end

        if (i > 0) begin : g_right_edge
            assign right_y = last ? above_y[i+2] : above_y[i+4];
            assign right_c = last ? above_c[i+2] : above_c[i+4];
        end else begin : g_right_inside
            assign right_y = above_y[i+4];
            assign right_c = above_c[i+4];
        end

        assign median_error[i]   = difference(recon[i][15:8], median[i]);
        assign median_error[3+i] = difference(recon[i][7:0], median[3+i]);
        assign left_error[i]     = difference(recon[i][15:8], left_y);
        assign left_error[3+i]   = difference(recon[i][7:0], left_c);
        assign above_error[i]    = difference(recon[i][15:8], above_y[i+2]);
        assign above_error[3+i]  = difference(recon[i][7:0], above_c[i+2]);
        assign right_error[i]    = difference(recon[i][15:8], right_y);
        assign right_error[3+i]  = difference(recon[i][7:0], right_c);
    end

    // Six absolute differences as a sum word and a carry word. Four levels of
    // full adders take the six values, and the signs enter where a carry word
    // leaves bit 0 free.
    function automatic logic [21:0] compress(
        input logic [10:0] x,
        input logic [10:0] y,
        input logic [10:0] z,
        input logic        carry_in
    );
        logic [10:0] sum;
        logic [10:0] carry;

        sum   = x ^ y ^ z;
        carry = ((x & y) | (x & z) | (y & z)) << 1;

        compress = {sum, carry | {10'd0, carry_in}};
    endfunction

    function automatic logic [21:0] sum_of(input logic [5:0][8:0] error);
        logic [21:0] first_half;
        logic [21:0] second_half;
        logic [21:0] third;
        logic [21:0] fourth;

        first_half  = compress({3'd0, error[0][7:0]}, {3'd0, error[1][7:0]}, {3'd0, error[2][7:0]}, error[0][8]);
        second_half = compress({3'd0, error[3][7:0]}, {3'd0, error[4][7:0]}, {3'd0, error[5][7:0]}, error[1][8]);
        third       = compress(first_half[21:11], first_half[10:0], second_half[21:11], error[2][8]);
        fourth      = compress(third[21:11], third[10:0], second_half[10:0], error[3][8]);
        sum_of      = compress(fourth[21:11], fourth[10:0], {10'd0, error[4][8]}, error[5][8]);
    endfunction

    // Sum and carry words, registered in the cycle after the commit
    logic [21:0] median_words;
    logic [21:0] left_words;
    logic [21:0] above_words;
    logic [21:0] right_words;
    logic        sums_valid;
    logic        sums_discard;

    always_ff @(posedge clk) begin
        if (recon_new) begin
            median_words <= sum_of(median_error);
            left_words   <= sum_of(left_error);
            above_words  <= sum_of(above_error);
            right_words  <= sum_of(right_error);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid   <= 1'b0;
            sums_discard <= 1'b0;
        end else begin
            sums_valid   <= recon_new;
            sums_discard <= discard;
        end
    end

    // Word pairs added with a ripple carry, which fits beside the compares
    function automatic logic [10:0] ripple_sum(input logic [21:0] words);
        logic carry;

        carry = 1'b0;

        for (int i = 0; i < 11; i++) begin
            ripple_sum[i] = words[11+i] ^ words[i] ^ carry;
            carry         = (words[11+i] & words[i]) | ((words[11+i] | words[i]) & carry);
        end
    endfunction

    // Sums, and the smallest block sum, first of left, above and right on a tie.
    // The smallest block sum is at least the median's exactly when every block
    // sum is, so those three compares run beside the others.
    logic [10:0] median_sum;
    logic [10:0] left_sum;
    logic [10:0] above_sum;
    logic [10:0] right_sum;
    logic [1:0]  block_choice;
    logic        median_kept;

    assign median_sum = ripple_sum(median_words);
    assign left_sum   = ripple_sum(left_words);
    assign above_sum  = ripple_sum(above_words);
    assign right_sum  = ripple_sum(right_words);

    always_comb begin
        if (left_sum <= above_sum && left_sum <= right_sum) begin
            block_choice = CHOICE_LEFT;
        end else if (above_sum <= right_sum) begin
            block_choice = CHOICE_ABOVE;
        end else begin
            block_choice = CHOICE_RIGHT;
        end
    end

    assign median_kept = (left_sum >= median_sum) && (above_sum >= median_sum) && (right_sum >= median_sum);

    // Choice for the group after the next, moved up at each commit
    logic [1:0] choice_after;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            choice       <= CHOICE_MEDIAN;
            choice_after <= CHOICE_MEDIAN;
        end else begin
            if (sums_valid) begin
                if (sums_discard || median_kept) begin
                    choice_after <= CHOICE_MEDIAN;
                end else begin
                    choice_after <= block_choice;
                end
            end

            if (commit) begin
                choice <= line_end ? CHOICE_MEDIAN : choice_after;
            end
        end
    end

endmodule
