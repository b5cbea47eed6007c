// Loop stage L2: quantization and P-mode reconstruction of a group.
// Each residual is divided by its step with rounding away from zero at the
// half, and the reconstruction adds the step multiple back to the prediction.
// The sizes of the quantized residuals give each unit's residual size, coded
// size and P-mode bit count against the unit's size prediction. U0 holds the
// mode code and the Y of pixel 0, U1 the Y of pixels 1 and 2, U2 the Cb and U3
// the Cr samples, with Cb at pixels 0 and 2 of an even group.
module group_quantizer (
    input  logic            clk,
    input  logic            load,

    input  logic [3:0]      qp,
    input  logic            odd,
    input  logic [3:0][3:0] size_prediction,
    input  logic [5:0][7:0] prediction,
    input  logic [5:0][8:0] magnitude,
    input  logic [5:0]      negative,

    output logic [5:0][8:0] residual,
    output logic [5:0][7:0] recon,
    output logic [3:0][3:0] residual_size,
    output logic [3:0][3:0] coded_size,
    output logic [3:0][4:0] unit_bits
);

    logic [2:0] level_y;
    logic [2:0] level_c;

    // QP is at most 14, so level_c is at most 7
    assign level_y = qp[3:1];
    assign level_c = qp[3:1] + {2'd0, qp[0]};

    // Two's complement size of a residual from its magnitude and sign
    function automatic logic [3:0] size_of(
        input logic [7:0] value,
        input logic       is_negative
    );
        logic [3:0] length;
        logic       lower;
        logic       second_one;
        logic       power_of_two;

        length     = 4'd0;
        lower      = 1'b0;
        second_one = 1'b0;

        for (int b = 0; b < 8; b++) begin
            if (value[b]) begin
                length = 4'(b + 1);
            end

            second_one = second_one | (value[b] & lower);
            lower      = lower | value[b];
        end

        power_of_two = !second_one;

        if (value == 8'd0) begin
            size_of = 4'd0;
        end else if (is_negative && power_of_two) begin
            size_of = length;
        end else begin
            size_of = length + 4'd1;
        end
    endfunction

    function automatic logic [3:0] larger(
        input logic [3:0] x,
        input logic [3:0] y
    );
        larger = (x > y) ? x : y;
    endfunction

    logic [5:0][8:0] residual_value;
    logic [5:0][7:0] recon_value;
    logic [5:0][3:0] sample_size;

    for (genvar s = 0; s < 6; s++) begin : g_sample
        logic [2:0]  level;
        logic [7:0]  quotient;
        logic [8:0]  step_mask;
        logic [8:0]  step;
        logic [10:0] sum;

        assign level     = (s < 3) ? level_y : level_c;
        assign quotient  = 8'(magnitude[s] >> level);
        assign step_mask = 9'h1ff << level;
        assign step      = magnitude[s] & step_mask;
        assign sum       = negative[s] ? {3'd0, prediction[s]} - {2'd0, step}
                                       : {3'd0, prediction[s]} + {2'd0, step};

        assign residual_value[s] = negative[s] ? 9'd0 - {1'b0, quotient} : {1'b0, quotient};
        assign sample_size[s]    = size_of(quotient, negative[s]);

        always_comb begin
            if (sum[10]) begin
                recon_value[s] = 8'd0;
            end else if (sum[9:8] != 2'd0) begin
                recon_value[s] = 8'd255;
            end else begin
                recon_value[s] = sum[7:0];
            end
        end
    end

    // Units
    logic [3:0][3:0] unit_size;
    logic [3:0][3:0] unit_coded;
    logic [3:0][4:0] unit_length;
    logic [3:0]      chroma_pair;
    logic [3:0]      chroma_single;

    assign chroma_pair   = larger(sample_size[3], sample_size[5]);
    assign chroma_single = sample_size[4];

    assign unit_size[0] = sample_size[0];
    assign unit_size[1] = larger(sample_size[1], sample_size[2]);
    assign unit_size[2] = odd ? chroma_single : chroma_pair;
    assign unit_size[3] = odd ? chroma_pair : chroma_single;

    // Prefix of cs - ps ones and a zero, then the residuals in cs bits
    for (genvar k = 0; k < 4; k++) begin : g_unit
        logic [4:0] count;
        logic [4:0] overhead;

        if (k == 0) begin : g_first
            assign count    = 5'd1;
            assign overhead = 5'd2;
        end else if (k == 1) begin : g_luma
            assign count    = 5'd2;
            assign overhead = 5'd1;
        end else begin : g_chroma
            assign count    = ((k == 2) != odd) ? 5'd2 : 5'd1;
            assign overhead = 5'd1;
        end

        assign unit_coded[k]  = larger(unit_size[k], size_prediction[k]);
        assign unit_length[k] = {1'b0, unit_coded[k]} - {1'b0, size_prediction[k]} + overhead
                                + count * {1'b0, unit_coded[k]};
    end

    always_ff @(posedge clk) begin
        if (load) begin
            residual      <= residual_value;
            recon         <= recon_value;
            residual_size <= unit_size;
            coded_size    <= unit_coded;
            unit_bits     <= unit_length;
        end
    end

endmodule
