// Entropy coder of a slice. It takes one group record from the loop and turns
// it into four units (the mode code and the Y, Cb and Cr residuals of P mode,
// or the history indices of ICH mode, or the single bits of skip mode). Unit k
// of group g is sent to substream (k + g + g div 4) mod 4, right-aligned with
// its length, and all four units move into the balance FIFOs together.
module entropy_coder (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             grp_valid,
    output logic             grp_ready,
    input  logic [3:0]       grp_index_low,
    input  logic             grp_last,
    input  logic [1:0]       grp_mode,
    input  logic [14:0]      grp_ich,
    input  logic [15:0]      grp_ps,
    input  logic [15:0]      grp_cs,
    input  logic [53:0]      grp_res,
    input  logic             last_allowed,

    input  logic [3:0]       unit_room,
    output logic             unit_move,
    output logic [3:0][27:0] unit_bits,
    output logic [3:0][4:0]  unit_length,
    output logic             unit_last,
    output logic             busy
);

    localparam logic [1:0] MODE_ICH  = 2'd2;
    localparam logic [1:0] MODE_SKIP = 2'd3;

    // P-mode unit, right-aligned: a prefix of (cs - ps) ones and a zero, then
    // one or two residuals in cs bits each
    function automatic logic [27:0] p_unit_value(
        input logic [3:0] predicted,
        input logic [3:0] coded,
        input logic [8:0] first,
        input logic [8:0] second,
        input logic       pair
    );
        logic [8:0]  mask;
        logic [17:0] field;
        logic [4:0]  field_length;
        logic [9:0]  ones;

        mask = 9'((10'd1 << coded) - 10'd1);
        if (pair) begin
            field = (18'(first & mask) << coded) | 18'(second & mask);
            field_length = {coded, 1'b0};
        end else begin
            field = 18'(first & mask);
            field_length = {1'b0, coded};
        end
        ones = 10'((11'd1 << (coded - predicted)) - 11'd1);
        return (28'(ones) << (field_length + 5'd1)) | 28'(field);
    endfunction

    function automatic logic [4:0] p_unit_length(
        input logic [3:0] predicted,
        input logic [3:0] coded,
        input logic       pair
    );
        logic [4:0] field_length;

        field_length = pair ? {coded, 1'b0} : {1'b0, coded};
        return 5'(coded - predicted) + 5'd1 + field_length;
    endfunction

    // Residual slots
    logic [8:0] residual_y0;
    logic [8:0] residual_y1;
    logic [8:0] residual_y2;
    logic [8:0] residual_c0;
    logic [8:0] residual_c1;
    logic [8:0] residual_c2;
    logic       odd_group;

    assign residual_y0 = grp_res[8:0];
    assign residual_y1 = grp_res[17:9];
    assign residual_y2 = grp_res[26:18];
    assign residual_c0 = grp_res[35:27];
    assign residual_c1 = grp_res[44:36];
    assign residual_c2 = grp_res[53:45];
    assign odd_group   = grp_index_low[0];

    // Units right-aligned, in unit order
    logic [3:0][27:0] value;
    logic [3:0][4:0]  length;

    always_comb begin
        case (grp_mode)
            MODE_ICH: begin
                value[0]  = 28'({2'b10, grp_ich[14:10]});
                length[0] = 5'd7;
                value[1]  = 28'(grp_ich[9:5]);
                length[1] = 5'd5;
                value[2]  = 28'(grp_ich[4:0]);
                length[2] = 5'd5;
                value[3]  = '0;
                length[3] = 5'd1;
            end

            MODE_SKIP: begin
                value[0]  = 28'(2'b11);
                length[0] = 5'd2;
                value[1]  = '0;
                length[1] = 5'd1;
                value[2]  = '0;
                length[2] = 5'd1;
                value[3]  = '0;
                length[3] = 5'd1;
            end

            default: begin
                // Mode code 0 adds one leading zero bit to YA
                value[0]  = p_unit_value(grp_ps[3:0], grp_cs[3:0], residual_y0, 9'd0, 1'b0);
                length[0] = p_unit_length(grp_ps[3:0], grp_cs[3:0], 1'b0) + 5'd1;
                value[1]  = p_unit_value(grp_ps[7:4], grp_cs[7:4], residual_y1, residual_y2, 1'b1);
                length[1] = p_unit_length(grp_ps[7:4], grp_cs[7:4], 1'b1);

                // Cb at pixels 0 and 2 of an even group, at pixel 1 of an odd one
                if (odd_group) begin
                    value[2]  = p_unit_value(grp_ps[11:8], grp_cs[11:8], residual_c1, 9'd0, 1'b0);
                    length[2] = p_unit_length(grp_ps[11:8], grp_cs[11:8], 1'b0);
                    value[3]  = p_unit_value(grp_ps[15:12], grp_cs[15:12], residual_c0, residual_c2, 1'b1);
                    length[3] = p_unit_length(grp_ps[15:12], grp_cs[15:12], 1'b1);
                end else begin
                    value[2]  = p_unit_value(grp_ps[11:8], grp_cs[11:8], residual_c0, residual_c2, 1'b1);
                    length[2] = p_unit_length(grp_ps[11:8], grp_cs[11:8], 1'b1);
                    value[3]  = p_unit_value(grp_ps[15:12], grp_cs[15:12], residual_c1, 9'd0, 1'b0);
                    length[3] = p_unit_length(grp_ps[15:12], grp_cs[15:12], 1'b0);
                end
            end
        endcase
    end

    // Rotate onto the substreams
    logic [3:0][27:0] substream_bits;
    logic [3:0][4:0]  substream_length;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            logic [1:0] k;

            k = 2'(s) - grp_index_low[1:0] - grp_index_low[3:2];
            substream_bits[s]   = value[k];
            substream_length[s] = length[k];
        end
    end

    // Record register. A last record waits while the multiplexer still holds
    // the previous chunk's half-line information for the talker.
    logic held;
    logic accept;

    assign unit_move = held && (&unit_room);
    assign grp_ready = (!held || unit_move) && (!grp_last || last_allowed);
    assign accept    = grp_valid && grp_ready;
    assign busy      = held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held <= 1'b0;
        end else if (accept) begin
            held <= 1'b1;
        end else if (unit_move) begin
            held <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            unit_bits   <= substream_bits;
            unit_length <= substream_length;
            unit_last   <= grp_last;
        end
    end

endmodule
