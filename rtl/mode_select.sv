// Loop stage L3: mode choice of a group.
// The group is coded by indexed color when all three pixels match and its 18
// bits are no more than the P-mode bits. The candidate falls back to skip when
// one of its units would overrun the headroom left in the unit's substream.
module mode_select (
    input  logic             all_match,
    input  logic [3:0][4:0]  unit_bits,
    input  logic [3:0][10:0] headroom,

    output logic [1:0]       mode,
    output logic [6:0]       p_bits,
    output logic [6:0]       mode_bits
);

    localparam logic [1:0] MODE_P    = 2'd0;
    localparam logic [1:0] MODE_ICH  = 2'd2;
    localparam logic [1:0] MODE_SKIP = 2'd3;

    // Units U3 .. U0
    localparam logic [19:0] ICH_UNIT_BITS = {5'd1, 5'd5, 5'd5, 5'd7};

    logic [3:0] p_fits;
    logic [3:0] ich_fits;
    logic       ich_candidate;
    logic       ich_chosen;
    logic       p_chosen;

    assign p_bits = 7'(unit_bits[0]) + 7'(unit_bits[1]) + 7'(unit_bits[2]) + 7'(unit_bits[3]);

    // The headroom is a register, so its upper bits settle the fit before
    // the unit's bits arrive, and only a 5-bit compare remains.
    for (genvar k = 0; k < 4; k++) begin : g_unit
        logic headroom_wide;

        assign headroom_wide = (headroom[k][10:5] != 6'd0);
        assign p_fits[k]     = headroom_wide || (unit_bits[k] <= headroom[k][4:0]);
        assign ich_fits[k]   = headroom_wide || (ICH_UNIT_BITS[5*k +: 5] <= headroom[k][4:0]);
    end

    assign ich_candidate = all_match && (p_bits >= 7'd18);
    assign ich_chosen    = ich_candidate && &ich_fits;
    assign p_chosen      = !ich_candidate && &p_fits;

    always_comb begin
        if (ich_chosen) begin
            mode      = MODE_ICH;
            mode_bits = 7'd18;
        end else if (p_chosen) begin
            mode      = MODE_P;
            mode_bits = p_bits;
        end else begin
            mode      = MODE_SKIP;
            mode_bits = 7'd5;
        end
    end

endmodule
