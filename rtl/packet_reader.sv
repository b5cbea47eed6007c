// Transmit-buffer reader. Complete packets are sent in the order in which they
// were built, and a queue keeps the slice of each one. The oldest packet's 251
// words are read from its slot, one in every cycle in which the output stage
// has a free entry, and reach the output stage three cycles later. The slot is
// released with its last read.
module packet_reader (
    input  logic        clk,
    input  logic        rst_n,

    // Complete packets from the builder
    input  logic        packet_ready,
    input  logic        packet_slice,
    output logic [1:0]  slot_released,

    // Transmit-buffer reads
    output logic [1:0]  tx_rd_en,
    output logic [8:0]  tx_rd_addr,

    // Output stage
    input  logic        credit_available,
    output logic        word_issued,
    output logic        word_valid,
    output logic        word_last,
    output logic        word_slice,

    output logic        busy
);

    localparam logic [7:0] LAST_WORD = 8'd250;

    logic [3:0] queue_slice;
    logic [1:0] queue_head;
    logic [1:0] queue_tail;
    logic [2:0] queue_count;
    logic       queue_pop;
    logic       sending;
    logic       send_slice;
    logic [7:0] word_index;
    logic [1:0] read_slot;
    logic       issue_last;
    logic [2:0] flight_valid;
    logic [2:0] flight_last;
    logic [2:0] flight_slice;

    // Queue of complete packets
    assign queue_pop = ~sending & (queue_count != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_slice <= '0;
            queue_tail  <= '0;
        end else if (packet_ready) begin
            queue_slice[queue_tail] <= packet_slice;
            queue_tail              <= queue_tail + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= '0;
        end else if (queue_pop) begin
            queue_head <= queue_head + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= '0;
        end else if (packet_ready && !queue_pop) begin
            queue_count <= queue_count + 3'd1;
        end else if (!packet_ready && queue_pop) begin
            queue_count <= queue_count - 3'd1;
        end
    end

    // Read issue
    assign word_issued = sending & credit_available;
    assign issue_last  = word_issued & (word_index == LAST_WORD);
    assign tx_rd_addr  = {read_slot[send_slice], word_index};

    always_comb begin
        tx_rd_en      = '0;
        slot_released = '0;
        tx_rd_en[send_slice]      = word_issued;
        slot_released[send_slice] = issue_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sending    <= 1'b0;
            send_slice <= 1'b0;
            word_index <= '0;
        end else if (queue_pop) begin
            sending    <= 1'b1;
            send_slice <= queue_slice[queue_head];
            word_index <= '0;
        end else if (word_issued) begin
            sending    <= ~issue_last;
            word_index <= word_index + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= '0;
        end else if (issue_last) begin
            read_slot[send_slice] <= ~read_slot[send_slice];
        end
    end

    // Words in flight through the macro read
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= '0;
            flight_last  <= '0;
            flight_slice <= '0;
        end else begin
            flight_valid <= {flight_valid[1:0], word_issued};
            flight_last  <= {flight_last[1:0], issue_last};
            flight_slice <= {flight_slice[1:0], send_slice};
        end
    end

    assign word_valid = flight_valid[2];
    assign word_last  = flight_last[2];
    assign word_slice = flight_slice[2];

    assign busy = sending | (queue_count != 3'd0) | (flight_valid != 3'd0);

endmodule
