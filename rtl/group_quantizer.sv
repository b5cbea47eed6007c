// Loop stage L2: quantization and P-mode reconstruction of a group.
// Each residual is divided by its step with rounding away from zero at the
// half, and the reconstruction adds the step multiple back to the prediction.
// The sizes of the quantized residuals give each unit's residual size, coded
// size and P-mode bit count against the unit's size prediction. U0 holds the
// mode code and the Y of pixel 0, U1 the Y of pixels 1 and 2, U2 the Cb and U3
// the Cr samples, with Cb at pixels 0 and 2 of an even group.
module group_quantizer (
    input  logic            clk,
    input  logic            start,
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

    // Quantizer steps, taken from the group's QP as it enters L1.
    // QP is at most 14, so level_c is at most 7.
    logic [2:0] level_y;
    logic [2:0] level_c;

    always_ff @(posedge clk) begin
        if (start) begin
            level_y <= qp[3:1];
            level_c <= qp[3:1] + {2'd0, qp[0]};
        end
    end

    // Size of a quantized residual as a thermometer code, in which bit v is
    // set when the size is at least v + 1. The largest of several sizes is
    // then the OR of their codes. A negative power of two needs no extra bit.
    function automatic logic [8:0] size_steps(
        input logic [7:0] value,
        input logic       is_negative
    );
        logic [8:0] reach;
        logic [6:0] second_one;
        logic       single;
        logic       extra;

        for (int v = 0; v < 8; v++) begin
            reach[v] = |(value >> v);
        end

        reach[8] = 1'b0;

        for (int v = 0; v < 7; v++) begin
            second_one[v] = value[v] & reach[v+1];
        end

        single = !(|second_one);
        extra  = !(is_negative && single);

        size_steps[0] = reach[0];

        for (int v = 1; v < 9; v++) begin
            size_steps[v] = reach[v] | (value[v-1] & extra);
        end
    endfunction

    function automatic logic [3:0] size_value(input logic [8:0] steps);
        size_value[3] = steps[7];
        size_value[2] = steps[3] & !steps[7];
        size_value[1] = (steps[1] & !steps[3]) | (steps[5] & !steps[7]);
        size_value[0] = (steps[0] & !steps[1]) | (steps[2] & !steps[3]) | (steps[4] & !steps[5])
                        | (steps[6] & !steps[7]) | steps[8];
    endfunction

    logic [5:0][8:0] residual_value;
    logic [5:0][7:0] recon_value;
    logic [5:0][8:0] sample_steps;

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
        assign sample_steps[s]   = size_steps(quotient, negative[s]);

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
    logic [3:0][8:0] unit_steps;
    logic [8:0]      chroma_pair;
    logic [8:0]      chroma_single;
    logic [3:0][3:0] unit_size;
    logic [3:0][3:0] unit_coded;
    logic [3:0][4:0] unit_length;

    assign chroma_pair   = sample_steps[3] | sample_steps[5];
    assign chroma_single = sample_steps[4];

    assign unit_steps[0] = sample_steps[0];
    assign unit_steps[1] = sample_steps[1] | sample_steps[2];
    assign unit_steps[2] = odd ? chroma_single : chroma_pair;
    assign unit_steps[3] = odd ? chroma_pair : chroma_single;

    // Prefix of cs - ps ones and a zero, then the residuals in cs bits. With
    // cs = max(rs, ps) this is count * ps + overhead while the prediction
    // holds, and (count + 1) * rs - ps + overhead once the residuals outgrow
    // it. Both forms but the rs term are ready before the residuals.
    for (genvar k = 0; k < 4; k++) begin : g_unit
        logic [4:0] count;
        logic [4:0] overhead;
        logic [8:0] prediction_steps;
        logic       outgrown;
        logic [4:0] kept_length;
        logic [4:0] grown_length;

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

        for (genvar v = 0; v < 9; v++) begin : g_step
            assign prediction_steps[v] = (size_prediction[k] > 4'(v));
        end

        assign unit_size[k]  = size_value(unit_steps[k]);
        assign unit_coded[k] = size_value(unit_steps[k] | prediction_steps);
        assign outgrown      = |(unit_steps[k] & ~prediction_steps);

        assign kept_length    = count * {1'b0, size_prediction[k]} + overhead;
        assign grown_length   = (count + 5'd1) * {1'b0, unit_size[k]} + overhead - {1'b0, size_prediction[k]};
        assign unit_length[k] = outgrown ? grown_length : kept_length;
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
