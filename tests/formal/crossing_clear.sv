// One gray_fifo on related clocks with free resets, checked against its live words
module crossing_clear #(
    parameter int WIDTH           = 1,
    parameter int DEPTH_LOG2      = 4,
    parameter int WR_CLEAR_CYCLES = 4,
    parameter int RD_CLEAR_CYCLES = 6,
    parameter bit FAST_IS_RD      = 1'b1,
    parameter int FAST_MIN        = 1,
    parameter int FAST_MAX        = 2,
    parameter int RESET_WR_EDGES  = 15,
    parameter int RESET_RD_EDGES  = 23
) (
    input logic             clock,
    input logic             wr_clk,
    input logic             rd_clk,
    input logic             wr_edge,
    input logic             rd_edge,
    input logic             wr_rst_n,
    input logic             rd_rst_n,
    input logic             wr_valid,
    input logic [WIDTH-1:0] wr_data,
    input logic             rd_ready,
    input logic             track
);

    // A step of clock is one point in time. An edge flagged in a step falls
    // at the next step and samples the values of this one, and
    // crossing_clear.tcl turns every flop on wr_clk or rd_clk into a flop on
    // clock loaded by wr_edge or rd_edge.
    localparam int POINTER_BITS  = DEPTH_LOG2 + 1;

    logic first = 1'b1;

    always_ff @(posedge clock) begin
        first <= 1'b0;
    end

    // Clock ratio
    // Every period of the slower clock holds FAST_MIN to FAST_MAX edges of
    // the faster one, and two edges of the slower clock never fall in one
    // period of the faster one unless the second falls with its closing
    // edge. An edge of both clocks in one step counts in the period that it
    // ends.
    logic       slow_edge;
    logic       fast_edge;
    logic [2:0] fast_count;
    logic [2:0] fast_count_next;
    logic       slow_seen;

    assign slow_edge = FAST_IS_RD ? wr_edge : rd_edge;
    assign fast_edge = FAST_IS_RD ? rd_edge : wr_edge;
    assign fast_count_next = fast_count + 3'(fast_edge);

    always_comb begin
        assume (fast_count_next <= 3'(FAST_MAX));
        if (slow_edge) begin
            assume (fast_count_next >= 3'(FAST_MIN));
            assume (!(slow_seen && !fast_edge));
        end
    end

    always_ff @(posedge clock) begin
        if (slow_edge) begin
            fast_count <= '0;
        end else begin
            fast_count <= fast_count_next;
        end
        if (fast_edge) begin
            slow_seen <= 1'b0;
        end else if (slow_edge) begin
            slow_seen <= 1'b1;
        end
    end

    // Reset lengths
    // Both resets are asserted in the first step. Either one may then change
    // in any step, and is released only once it has spanned RESET_WR_EDGES
    // edges of wr_clk and RESET_RD_EDGES edges of rd_clk. A reset of the
    // minimum length spans at least that many periods of each clock at its
    // longest.
    logic       wr_rst_n_past = 1'b0;
    logic       rd_rst_n_past = 1'b0;
    logic [4:0] wr_low_wr_edges = '0;
    logic [4:0] wr_low_rd_edges = '0;
    logic [4:0] rd_low_wr_edges = '0;
    logic [4:0] rd_low_rd_edges = '0;

    always_comb begin
        if (first) begin
            assume (!wr_rst_n);
            assume (!rd_rst_n);
        end
        if (wr_rst_n && !wr_rst_n_past) begin
            assume (wr_low_wr_edges >= 5'(RESET_WR_EDGES));
            assume (wr_low_rd_edges >= 5'(RESET_RD_EDGES));
        end
        if (rd_rst_n && !rd_rst_n_past) begin
            assume (rd_low_wr_edges >= 5'(RESET_WR_EDGES));
            assume (rd_low_rd_edges >= 5'(RESET_RD_EDGES));
        end
    end

    always_ff @(posedge clock) begin
        wr_rst_n_past <= wr_rst_n;
        rd_rst_n_past <= rd_rst_n;
        if (wr_rst_n) begin
            wr_low_wr_edges <= '0;
            wr_low_rd_edges <= '0;
        end else begin
            if (wr_edge && wr_low_wr_edges < 5'(RESET_WR_EDGES)) begin
                wr_low_wr_edges <= wr_low_wr_edges + 1'b1;
            end
            if (rd_edge && wr_low_rd_edges < 5'(RESET_RD_EDGES)) begin
                wr_low_rd_edges <= wr_low_rd_edges + 1'b1;
            end
        end
        if (rd_rst_n) begin
            rd_low_wr_edges <= '0;
            rd_low_rd_edges <= '0;
        end else begin
            if (wr_edge && rd_low_wr_edges < 5'(RESET_WR_EDGES)) begin
                rd_low_wr_edges <= rd_low_wr_edges + 1'b1;
            end
            if (rd_edge && rd_low_rd_edges < 5'(RESET_RD_EDGES)) begin
                rd_low_rd_edges <= rd_low_rd_edges + 1'b1;
            end
        end
    end

    // FIFO under test
    logic             wr_ready;
    logic             wr_side_reset;
    logic             rd_valid;
    logic [WIDTH-1:0] rd_data;
    logic             rd_side_reset;

    gray_fifo #(
        .WIDTH          (WIDTH),
        .DEPTH_LOG2     (DEPTH_LOG2),
        .WR_CLEAR_CYCLES(WR_CLEAR_CYCLES),
        .RD_CLEAR_CYCLES(RD_CLEAR_CYCLES)
    ) u_fifo (
        .wr_clk       (wr_clk),
        .wr_rst_n     (wr_rst_n),
        .rd_clk       (rd_clk),
        .rd_rst_n     (rd_rst_n),
        .test_mode    (1'b0),
        .wr_valid     (wr_valid),
        .wr_data      (wr_data),
        .wr_ready     (wr_ready),
        .wr_side_reset(wr_side_reset),
        .rd_valid     (rd_valid),
        .rd_data      (rd_data),
        .rd_ready     (rd_ready),
        .rd_side_reset(rd_side_reset)
    );

    // Transfers
    logic push;
    logic deliver;

    assign push    = wr_edge && wr_valid && wr_ready;
    assign deliver = rd_edge && rd_valid && rd_ready;

    // Live words
    // A word is live from its push until it is delivered or discarded. All
    // live words are discarded when the read side enters reset, and when the
    // write side enters reset while the read port reset is asserted. The read
    // side keeps delivering until it sees a write side reset.
    //
    // A write side reset that starts while the read side is still in an older
    // reset makes the live words optional. The read side delivers them only
    // if it leaves that older reset before it sees the new one. They are
    // dropped when the write side leaves reset, since its pointer clear has
    // removed them by then.
    logic       wr_side_reset_past = 1'b1;
    logic       rd_side_reset_past = 1'b1;
    logic       wr_enter;
    logic       wr_leave;
    logic       discard;
    logic       renew;
    logic [5:0] live = '0;
    logic [5:0] optional = '0;
    logic [5:0] live_now;
    logic [5:0] optional_now;
    logic [5:0] live_next;

    assign wr_enter = wr_side_reset && !wr_side_reset_past;
    assign wr_leave = !wr_side_reset && wr_side_reset_past;
    assign discard  = (rd_side_reset && !rd_side_reset_past) || (wr_enter && !rd_rst_n);
    assign renew    = wr_enter && rd_side_reset && rd_rst_n;

    always_comb begin
        live_now     = live;
        optional_now = optional;
        if (discard) begin
            live_now     = '0;
            optional_now = '0;
        end else if (wr_leave) begin
            live_now     = live - optional;
            optional_now = '0;
        end
    end

    assign live_next = live_now - 6'(deliver) + 6'(push && live_now != '1);

    always_ff @(posedge clock) begin
        wr_side_reset_past <= wr_side_reset;
        rd_side_reset_past <= rd_side_reset;
        live               <= live_next;
        if (renew && !discard) begin
            optional <= live_now;
        end else begin
            optional <= optional_now - 6'(deliver && optional_now != '0);
        end
    end

    // Tracked word
    // The solver picks any live push to follow. Its data must come out when
    // every live word ahead of it has been delivered.
    logic             tracked = 1'b0;
    logic             tracked_now;
    logic [WIDTH-1:0] tracked_data;
    logic [5:0]       tracked_ahead;
    logic [5:0]       tracked_ahead_now;

    assign tracked_now       = tracked && !discard && !(wr_leave && tracked_ahead < optional);
    assign tracked_ahead_now = wr_leave ? tracked_ahead - optional : tracked_ahead;

    always_ff @(posedge clock) begin
        tracked       <= tracked_now;
        tracked_ahead <= tracked_ahead_now;
        if (tracked_now && deliver) begin
            if (tracked_ahead_now == '0) begin
                tracked <= 1'b0;
            end else begin
                tracked_ahead <= tracked_ahead_now - 1'b1;
            end
        end
        if (!tracked_now && push && track) begin
            tracked       <= 1'b1;
            tracked_data  <= wr_data;
            tracked_ahead <= live_now - 6'(deliver);
        end
    end

    // Words held by the FIFO
    logic [POINTER_BITS-1:0] pointer_span;
    logic [5:0]              held_words;

    assign pointer_span = u_fifo.wr_pointer - u_fifo.rd_pointer;
    assign held_words   = 6'(pointer_span) + 6'(u_fifo.head_valid);

    // Properties
    always_comb begin
        if (deliver) begin
            assert (live_now != '0);
        end
        if (deliver && tracked_now && tracked_ahead_now == '0) begin
            assert (rd_data == tracked_data);
        end
        if (!wr_side_reset && !rd_side_reset) begin
            assert (held_words == live_now);
        end
    end

`ifdef COVER
    // Reach of the assumptions
    // A reset of either port in mid-traffic, and then a followed word
    // delivered after the read side has entered and left reset
    logic [1:0] wr_reset_stage = '0;
    logic [1:0] rd_reset_stage = '0;

    always_ff @(posedge clock) begin
        if (wr_reset_stage == 2'd0 && !wr_rst_n && wr_rst_n_past && !rd_side_reset_past && live != '0) begin
            wr_reset_stage <= 2'd1;
        end
        if (wr_reset_stage == 2'd1 && rd_side_reset) begin
            wr_reset_stage <= 2'd2;
        end
        if (wr_reset_stage == 2'd2 && !rd_side_reset && rd_side_reset_past) begin
            wr_reset_stage <= 2'd3;
        end
        if (rd_reset_stage == 2'd0 && !rd_rst_n && rd_rst_n_past && !rd_side_reset_past && live != '0) begin
            rd_reset_stage <= 2'd1;
        end
        if (rd_reset_stage == 2'd1 && rd_side_reset) begin
            rd_reset_stage <= 2'd2;
        end
        if (rd_reset_stage == 2'd2 && !rd_side_reset && rd_side_reset_past) begin
            rd_reset_stage <= 2'd3;
        end
    end

    always_comb begin
        cover (deliver && tracked_now && tracked_ahead_now == '0 && optional_now != '0);
        cover (deliver && tracked_now && tracked_ahead_now == '0 && wr_reset_stage == 2'd3);
        cover (deliver && tracked_now && tracked_ahead_now == '0 && rd_reset_stage == 2'd3);
    end
`endif

endmodule
