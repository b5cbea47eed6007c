// Dual-clock FIFO with flop storage and pointers kept only in Gray code, so
// that a push or pop cut off by an asynchronous reset changes one bit at most.
// The read side copies the word under its pointer into an output register, so
// storage is read across the clock boundary only into that register. Either
// port reset stops both sides, its own side at once and the other through a
// synchronizer. Each side clears its pointer once the other side has stopped
// moving data, which takes the other clock's synchronizer delay plus one of
// our cycles.
module gray_fifo #(
    parameter int WIDTH           = 8,
    parameter int DEPTH_LOG2      = 4,
    parameter int WR_CLEAR_CYCLES = 4,
    parameter int RD_CLEAR_CYCLES = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             test_mode,

    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_ready,
    output logic             wr_side_reset,

    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    input  logic             rd_ready,
    output logic             rd_side_reset
);

    localparam int DEPTH = 2 ** DEPTH_LOG2;
    localparam int POINTER_BITS = DEPTH_LOG2 + 1;

    function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    // Write side resets
    logic wr_own_rst_n;
    logic wr_seen_rd_rst_n;

    reset_sync u_wr_reset (
        .clk      (wr_clk),
        .rst_n_in (wr_rst_n),
        .test_mode(test_mode),
        .rst_n_out(wr_own_rst_n)
    );

    sync_2ff u_wr_seen_rd_reset (
        .clk  (wr_clk),
        .rst_n(wr_own_rst_n),
        .d    (rd_rst_n),
        .q    (wr_seen_rd_rst_n)
    );

    assign wr_side_reset = !(wr_own_rst_n && wr_seen_rd_rst_n);

    // Read side resets
    logic rd_own_rst_n;
    logic rd_seen_wr_rst_n;

    reset_sync u_rd_reset (
        .clk      (rd_clk),
        .rst_n_in (rd_rst_n),
        .test_mode(test_mode),
        .rst_n_out(rd_own_rst_n)
    );

    sync_2ff u_rd_seen_wr_reset (
        .clk  (rd_clk),
        .rst_n(rd_own_rst_n),
        .d    (wr_rst_n),
        .q    (rd_seen_wr_rst_n)
    );

    assign rd_side_reset = !(rd_own_rst_n && rd_seen_wr_rst_n);

    // Reset age, counted without a reset of its own
    logic [WR_CLEAR_CYCLES-1:0] wr_reset_age;
    logic [RD_CLEAR_CYCLES-1:0] rd_reset_age;
    logic                       wr_clear;
    logic                       rd_clear;

    always_ff @(posedge wr_clk) begin
        if (wr_side_reset) begin
            wr_reset_age <= {wr_reset_age[WR_CLEAR_CYCLES-2:0], 1'b1};
        end else begin
            wr_reset_age <= '0;
        end
    end

    always_ff @(posedge rd_clk) begin
        if (rd_side_reset) begin
            rd_reset_age <= {rd_reset_age[RD_CLEAR_CYCLES-2:0], 1'b1};
        end else begin
            rd_reset_age <= '0;
        end
    end

    assign wr_clear = wr_reset_age[WR_CLEAR_CYCLES-1] && wr_side_reset;
    assign rd_clear = rd_reset_age[RD_CLEAR_CYCLES-1] && rd_side_reset;

    // Pointers and their synchronized copies
    logic [POINTER_BITS-1:0] wr_pointer_gray;
    logic [POINTER_BITS-1:0] rd_pointer_gray;
    logic [POINTER_BITS-1:0] rd_gray_at_wr;
    logic [POINTER_BITS-1:0] wr_gray_at_rd;

    sync_2ff #(
        .WIDTH(POINTER_BITS)
    ) u_rd_pointer_sync (
        .clk  (wr_clk),
        .rst_n(wr_own_rst_n),
        .d    (rd_pointer_gray),
        .q    (rd_gray_at_wr)
    );

    sync_2ff #(
        .WIDTH(POINTER_BITS)
    ) u_wr_pointer_sync (
        .clk  (rd_clk),
        .rst_n(rd_own_rst_n),
        .d    (wr_pointer_gray),
        .q    (wr_gray_at_rd)
    );

    // Write side
    logic [POINTER_BITS-1:0] wr_pointer;
    logic                    full;
    logic                    push;

    assign wr_pointer = to_binary(wr_pointer_gray);
    assign full = wr_pointer_gray == {~rd_gray_at_wr[POINTER_BITS-1:POINTER_BITS-2], rd_gray_at_wr[POINTER_BITS-3:0]};
    assign wr_ready = !full && !wr_side_reset;
    assign push = wr_valid && wr_ready;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_pointer_gray <= '0;
        end else begin
            wr_pointer_gray <= to_gray(wr_pointer + POINTER_BITS'(push));
        end
    end

    // Storage
    logic [WIDTH-1:0] storage [DEPTH];

    always_ff @(posedge wr_clk) begin
        if (push) begin
            storage[wr_pointer[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    // Read side
    logic [POINTER_BITS-1:0] rd_pointer;
    logic                    empty;
    logic                    head_valid;
    logic                    head_free;
    logic                    load;

    assign rd_pointer = to_binary(rd_pointer_gray);
    assign empty = rd_pointer_gray == wr_gray_at_rd;
    assign head_free = !head_valid || rd_ready;
    assign load = head_free && !empty && !rd_side_reset;

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_pointer_gray <= '0;
        end else begin
            rd_pointer_gray <= to_gray(rd_pointer + POINTER_BITS'(load));
        end
    end

    // Output register
    always_ff @(posedge rd_clk) begin
        if (rd_side_reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= !empty;
        end
    end

    // This is the only read of storage from the read clock. The word under the
    // pointer is stable, since the write pointer that shows it was synchronized
    // after the word was written.
    always_ff @(posedge rd_clk) begin
        if (load) begin
            rd_data <= storage[rd_pointer[DEPTH_LOG2-1:0]];
        end
    end

    assign rd_valid = head_valid && !rd_side_reset;

endmodule
