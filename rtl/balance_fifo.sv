// Balance FIFO of one substream. Units are appended most significant bit first
// to a partial word, and every completed word goes into a word FIFO in flops.
// After the last unit of a half-line the partial word is padded with zeros and
// queued as the substream's last word of the chunk, so the next half-line
// starts on a fresh word.
module balance_fifo #(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        unit_move,
    input  logic [27:0] unit_bits,
    input  logic [4:0]  unit_length,
    input  logic        unit_last,
    output logic        unit_room,

    output logic        head_valid,
    output logic [31:0] head_data,
    output logic        head_last,
    input  logic        head_pop,
    output logic        busy
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS   = $clog2(DEPTH + 1);

    logic [31:0]             partial;
    logic [4:0]              fill;
    logic                    flush_pending;
    logic [31:0]             word_data [DEPTH];
    logic [DEPTH-1:0]        word_last;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic                    full;

    assign full = count == COUNT_BITS'(DEPTH);

    // Append a unit behind the partial word. The unit is right-aligned, so
    // its last bit goes to window bit 64 - total.
    logic [63:0] window;
    logic [5:0]  total;

    assign total  = 6'(fill) + 6'(unit_length);
    assign window = {partial, 32'd0} | (64'(unit_bits) << (6'd0 - total));

    // Word completion and flush
    logic        push;
    logic [31:0] push_data;
    logic        push_last;
    logic [31:0] partial_next;
    logic [4:0]  fill_next;
    logic        flush_next;

    always_comb begin
        push         = 1'b0;
        push_data    = window[63:32];
        push_last    = 1'b0;
        partial_next = partial;
        fill_next    = fill;
        flush_next   = flush_pending;

        if (flush_pending) begin
            if (!full) begin
                push         = 1'b1;
                push_data    = partial;
                push_last    = 1'b1;
                partial_next = '0;
                fill_next    = '0;
                flush_next   = 1'b0;
            end
        end else if (unit_move) begin
            if (total[5]) begin
                push         = 1'b1;
                partial_next = window[31:0];
                fill_next    = total[4:0];
                if (unit_last) begin
                    push_last  = total[4:0] == 5'd0;
                    flush_next = total[4:0] != 5'd0;
                end
            end else if (unit_last) begin
                push         = 1'b1;
                push_last    = 1'b1;
                partial_next = '0;
                fill_next    = '0;
            end else begin
                partial_next = window[63:32];
                fill_next    = total[4:0];
            end
        end
    end

    // Word FIFO
    logic                  pop;
    logic [COUNT_BITS-1:0] count_next;

    assign pop        = head_pop && head_valid;
    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial       <= '0;
            fill          <= '0;
            flush_pending <= 1'b0;
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
            unit_room     <= 1'b1;
        end else begin
            partial       <= partial_next;
            fill          <= fill_next;
            flush_pending <= flush_next;
            count         <= count_next;

            // A unit completes at most one word, so one free entry is enough
            unit_room <= !flush_next && (count_next != COUNT_BITS'(DEPTH));

            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            word_data[write_pointer] <= push_data;
            word_last[write_pointer] <= push_last;
        end
    end

    assign head_valid = count != '0;
    assign head_data  = word_data[read_pointer];
    assign head_last  = word_last[read_pointer];
    assign busy       = head_valid || flush_pending;

endmodule
