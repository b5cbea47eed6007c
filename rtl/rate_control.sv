// Rate control state of a slice: QP, buffer model, size predictions and the
// headroom left in each substream below its limit of 1920 - 2r bits.
// The buffer model and the headroom are kept one group behind, as their values
// before the last committed group together with that group's bits, and both
// are brought up to date in L1. In L2 the QP thresholds become bit counts and
// the next QP of an ICH or skip group is settled, so that L3 only compares the
// P-mode bits with the thresholds and selects by mode.
module rate_control (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             start,
    input  logic             waiting,
    input  logic [3:0]       qp_init,
    input  logic             select,
    input  logic             commit,
    input  logic             last,
    input  logic             turn_two,

    input  logic [1:0]       mode,
    input  logic [6:0]       p_bits,
    input  logic [6:0]       mode_bits,
    input  logic [3:0][4:0]  unit_bits,
    input  logic [3:0][3:0]  residual_size,

    output logic [3:0]       qp_now,
    output logic [6:0]       threshold,
    output logic [3:0][3:0]  size_prediction,
    output logic [3:0][10:0] headroom
);

    localparam logic [1:0]  MODE_P         = 2'd0;
    localparam logic [1:0]  MODE_ICH       = 2'd2;
    localparam logic [6:0]  GROUP_BITS     = 7'd24;

    // Gives 1282 bits of headroom for group 0, whose r is 319
    localparam logic [10:0] HEADROOM_START = 11'd1280;

    // Units U3 .. U0
    localparam logic [19:0] ICH_UNIT_BITS  = {5'd1, 5'd5, 5'd5, 5'd7};
    localparam logic [19:0] SKIP_UNIT_BITS = {5'd1, 5'd1, 5'd1, 5'd2};

    logic [3:0]  qp;
    logic [3:0]  qp_group;
    logic [15:0] buffer_level;
    logic [6:0]  last_bits;
    logic [15:0] level_now;

    // L1: the group's QP
    assign qp_now = qp;

    always_ff @(posedge clk) begin
        if (start) begin
            qp_group <= qp_now;
        end
    end

    // L1: bits that reach each QP threshold
    // D after the group is level_now + B - 24, so D >= 256 when
    // B >= 280 - level_now. The bound is saturated to 0 .. 128, since B is at
    // most 95.
    function automatic logic [7:0] bits_bound(input logic [15:0] bound);
        if (bound[15] || bound == 16'd0) begin
            bits_bound = 8'd0;
        end else if (bound >= 16'd128) begin
            bits_bound = 8'd128;
        end else begin
            bits_bound = bound[7:0];
        end
    endfunction

    logic [7:0] bound_up_two;
    logic [7:0] bound_up_one;
    logic [7:0] bound_down;

    assign level_now = buffer_level + {9'd0, last_bits} - {9'd0, GROUP_BITS};

    always_ff @(posedge clk) begin
        if (start) begin
            bound_up_two <= bits_bound(16'd280 - level_now);
            bound_up_one <= bits_bound(16'd120 - level_now);
            bound_down   <= bits_bound(16'hffb8 - level_now);
        end
    end

    // L1: headroom in the unit order of this group
    // Unit k of group g goes to substream (k + g + (g div 4)) mod 4, so the
    // order turns by one unit after most groups and by two after every fourth.
    // The register is brought up to date in place when the next group enters.
    logic [3:0][4:0]  last_unit_bits;
    logic             last_turn_two;
    logic [3:0][10:0] headroom_after;
    logic [3:0][10:0] headroom_turned;

    for (genvar k = 0; k < 4; k++) begin : g_headroom
        assign headroom_after[k]  = headroom[k] + 11'd2 - {6'd0, last_unit_bits[k]};
        assign headroom_turned[k] = last_turn_two ? headroom_after[(k+2)%4] : headroom_after[(k+1)%4];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            headroom <= {4{HEADROOM_START}};
        end else if (commit && last) begin
            headroom <= {4{HEADROOM_START}};
        end else if (start) begin
            headroom <= headroom_turned;
        end
    end

    // QP step, held within 0 .. 14
    function automatic logic [3:0] stepped(
        input logic [3:0] now,
        input logic       up_two,
        input logic       up_one,
        input logic       down
    );
        logic [4:0] raised_two;
        logic [4:0] raised_one;

        raised_two = {1'b0, now} + 5'd2;
        raised_one = {1'b0, now} + 5'd1;

        if (up_two) begin
            stepped = (raised_two > 5'd14) ? 4'd14 : raised_two[3:0];
        end else if (up_one) begin
            stepped = (raised_one > 5'd14) ? 4'd14 : raised_one[3:0];
        end else if (down && now != 4'd0) begin
            stepped = now - 4'd1;
        end else begin
            stepped = now;
        end
    endfunction

    // L2: next QP of an ICH or skip group
    logic [3:0] qp_ich;
    logic [3:0] qp_skip;

    always_ff @(posedge clk) begin
        if (select) begin
            qp_ich  <= stepped(qp_group, bound_up_two <= 8'd18, bound_up_one <= 8'd18, bound_down > 8'd18);
            qp_skip <= stepped(qp_group, bound_up_two <= 8'd5, bound_up_one <= 8'd5, bound_down > 8'd5);
        end
    end

    // L3: next QP
    logic       is_p;
    logic       is_ich;
    logic       is_skip;
    logic       up_two;
    logic       up_one;
    logic       down;
    logic [3:0] qp_p;
    logic [3:0] qp_next;

    assign is_p    = (mode == MODE_P);
    assign is_ich  = (mode == MODE_ICH);
    assign is_skip = !is_p && !is_ich;

    assign up_two = ({1'b0, p_bits} >= bound_up_two);
    assign up_one = ({1'b0, p_bits} >= bound_up_one);
    assign down   = ({1'b0, p_bits} < bound_down);

    assign qp_p = stepped(qp_group, up_two, up_one, down);

    assign qp_next = ({4{is_p}} & qp_p) | ({4{is_ich}} & qp_ich) | ({4{is_skip}} & qp_skip);

    // L3: unit bits of the chosen mode
    logic [3:0][4:0] mode_unit_bits;

    assign mode_unit_bits = ({20{is_p}} & unit_bits) | ({20{is_ich}} & ICH_UNIT_BITS)
                            | ({20{is_skip}} & SKIP_UNIT_BITS);

    // History match threshold 2^(QP div 2) div 2, kept beside QP so that L1
    // starts from a register
    function automatic logic [6:0] threshold_of(input logic [2:0] level);
        threshold_of = (level == 3'd0) ? 7'd0 : 7'd1 << (level - 3'd1);
    endfunction

    logic [3:0] qp_committed;

    assign qp_committed = last ? qp_init : qp_next;

    // Commit, and the start values for the next half-line
    // Until group 0 enters, QP follows the configured start value.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qp              <= 4'd4;
            threshold       <= 7'd2;
            buffer_level    <= '0;
            last_bits       <= GROUP_BITS;
            size_prediction <= '0;
            last_unit_bits  <= '0;
            last_turn_two   <= 1'b0;
        end else if (commit) begin
            qp        <= qp_committed;
            threshold <= threshold_of(qp_committed[3:1]);

            if (last) begin
                buffer_level    <= '0;
                last_bits       <= GROUP_BITS;
                size_prediction <= '0;
                last_unit_bits  <= '0;
            end else begin
                buffer_level   <= level_now;
                last_bits      <= mode_bits;
                last_unit_bits <= mode_unit_bits;
                last_turn_two  <= turn_two;

                if (is_p) begin
                    size_prediction <= residual_size;
                end
            end
        end else if (waiting) begin
            qp        <= qp_init;
            threshold <= threshold_of(qp_init[3:1]);
        end
    end

endmodule
