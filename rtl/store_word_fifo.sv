// Read-ahead FIFO of one slice: up to two entries in a cycle, one out
module store_word_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  push_count,
    input  logic [32:0] push_first,
    input  logic [32:0] push_second,
    input  logic        pop,
    output logic        head_valid,
    output logic [32:0] head_data
);

    localparam int DEPTH = 6;

    logic [32:0] slots [DEPTH];
    logic [2:0]  write_pointer;
    logic [2:0]  read_pointer;
    logic [2:0]  occupancy;

    function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [1:0] count);
        logic [3:0] sum;
        sum = 4'(pointer) + 4'(count);
        if (sum >= 4'(DEPTH)) begin
            sum = sum - 4'(DEPTH);
        end
        return sum[2:0];
    endfunction

    // Storage
    always_ff @(posedge clk) begin
        if (push_count != 2'd0) begin
            slots[write_pointer] <= push_first;
        end
        if (push_count == 2'd2) begin
            slots[advance(write_pointer, 2'd1)] <= push_second;
        end
    end

    // Pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            occupancy     <= '0;
        end else begin
            write_pointer <= advance(write_pointer, push_count);
            read_pointer  <= advance(read_pointer, {1'b0, pop});
            occupancy     <= occupancy + 3'(push_count) - 3'(pop);
        end
    end

    assign head_valid = (occupancy != 3'd0);
    assign head_data  = slots[read_pointer];

endmodule
