// Lane aligner: builds 8-byte aligned words from the heads of the four lane
// buffers. Between bursts it discards heads until all four hold a start word,
// then pops all four together whenever every head is decided, marking the bytes
// of lanes that have already reached their end marker as invalid. The burst
// ends when all four heads are end markers or a new start word appears, and is
// aborted when a lane buffer goes into reset.
module lane_aligner (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [3:0]  head_valid,
    input  logic [19:0] head_data [4],
    output logic [3:0]  head_pop,
    input  logic [3:0]  lane_side_reset,

    output logic        word_valid,
    output logic [63:0] word_data,
    output logic [7:0]  word_bytes,
    output logic        word_first,
    output logic        burst_end,
    output logic        burst_abort
);

    // A start word waits at most this many cycles for the other lanes. Three
    // words of lane skew make it wait about 6, so a longer wait means that a
    // lane lost its sync word. The waiting start words are then dropped, and
    // the lanes realign on the next burst.
    localparam int START_TIMEOUT = 15;

    // Head classes
    logic [3:0] head_start;
    logic [3:0] head_end;

    for (genvar n = 0; n < 4; n++) begin : g_head
        assign head_start[n] = head_valid[n] && head_data[n][18];
        assign head_end[n] = head_valid[n] && head_data[n][19];
    end

    // Assembled word, low bytes of lanes 0 to 3 first. An end marker has no
    // valid bytes, so an ended lane gives none.
    logic [63:0] assembled_data;
    logic [7:0]  assembled_bytes;

    for (genvar n = 0; n < 4; n++) begin : g_bytes
        assign assembled_data[8*n +: 8] = head_data[n][7:0];
        assign assembled_data[8*n+32 +: 8] = head_data[n][15:8];
        assign assembled_bytes[n] = head_data[n][16];
        assign assembled_bytes[n+4] = head_data[n][17];
    end

    // Pop decision
    logic       in_burst;
    logic       in_burst_next;
    logic [3:0] start_wait;
    logic       wait_expired;
    logic [3:0] pop;
    logic       emit;
    logic       emit_first;
    logic       end_now;
    logic       abort_now;

    assign wait_expired = start_wait == 4'(START_TIMEOUT);

    always_comb begin
        pop = 4'b0000;
        emit = 1'b0;
        emit_first = 1'b0;
        end_now = 1'b0;
        abort_now = 1'b0;
        in_burst_next = in_burst;

        if (in_burst) begin
            if (|lane_side_reset) begin
                abort_now = 1'b1;
                in_burst_next = 1'b0;
            end else if (|head_start) begin
                end_now = 1'b1;
                in_burst_next = 1'b0;
            end else if (&head_end) begin
                pop = 4'b1111;
                end_now = 1'b1;
                in_burst_next = 1'b0;
            end else if (&head_valid) begin
                pop = ~head_end;
                emit = 1'b1;
            end
        end else begin
            if (&head_start) begin
                pop = 4'b1111;
                emit = 1'b1;
                emit_first = 1'b1;
                in_burst_next = 1'b1;
            end else if (wait_expired) begin
                pop = head_valid;
            end else begin
                pop = head_valid & ~head_start;
            end
        end
    end

    assign head_pop = pop;

    // Start word timeout
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_wait <= '0;
        end else if (!in_burst && |head_start && !(&head_start) && !wait_expired) begin
            start_wait <= start_wait + 4'd1;
        end else begin
            start_wait <= '0;
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_burst <= 1'b0;
            word_valid <= 1'b0;
            word_first <= 1'b0;
            burst_end <= 1'b0;
            burst_abort <= 1'b0;
        end else begin
            in_burst <= in_burst_next;
            word_valid <= emit;
            word_first <= emit_first;
            burst_end <= end_now;
            burst_abort <= abort_now;
        end
    end

    always_ff @(posedge clk) begin
        if (emit) begin
            word_data <= assembled_data;
            word_bytes <= assembled_bytes;
        end
    end

endmodule
