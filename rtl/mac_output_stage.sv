// Output stage of the MAC stream at the east edge. A head register drives the
// ports, and up to seven stored words wait behind it, eight entries in all.
// mac_tx_ready only enables the head load, the stored-word read side and a
// registered pop. Transmit-buffer reads are issued against free_count, which
// counts the entries neither occupied nor reserved by a word in flight.
module mac_output_stage (
    input  logic        clk,
    input  logic        rst_n,

    // Read issue against the free count
    input  logic        word_issued,
    output logic        credit_available,

    // Words arriving from the transmit buffers
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic        word_last,

    // MAC stream
    output logic [31:0] mac_tx_data,
    output logic        mac_tx_last,
    output logic        mac_tx_valid,
    input  logic        mac_tx_ready,

    output logic        packet_sent,
    output logic        busy
);

    localparam int ENTRIES = 8;
    localparam int STORED = ENTRIES - 1;

    logic [31:0]       stored_data [STORED];
    logic [STORED-1:0] stored_last;
    logic [2:0]        write_pointer;
    logic [2:0]        read_pointer;
    logic [2:0]        stored_count;
    logic              stored_any;
    logic              head_load;
    logic              head_take;
    logic              pop;
    logic              pop_q;
    logic [3:0]        free_count;

    // Stored words
    assign stored_any = (stored_count != 3'd0);

    always_ff @(posedge clk) begin
        if (word_valid) begin
            stored_data[write_pointer] <= word_data;
            stored_last[write_pointer] <= word_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (word_valid) begin
            if (write_pointer == 3'(STORED - 1)) begin
                write_pointer <= '0;
            end else begin
                write_pointer <= write_pointer + 3'd1;
            end
        end
    end

    // Head register
    assign pop       = mac_tx_valid & mac_tx_ready;
    assign head_load = ~mac_tx_valid | mac_tx_ready;
    assign head_take = head_load & stored_any;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_tx_valid <= 1'b0;
        end else if (head_load) begin
            mac_tx_valid <= stored_any;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_tx_data <= '0;
            mac_tx_last <= 1'b0;
        end else if (head_take) begin
            mac_tx_data <= stored_data[read_pointer];
            mac_tx_last <= stored_last[read_pointer];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
        end else if (head_take) begin
            if (read_pointer == 3'(STORED - 1)) begin
                read_pointer <= '0;
            end else begin
                read_pointer <= read_pointer + 3'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored_count <= '0;
        end else if (word_valid && !head_take) begin
            stored_count <= stored_count + 3'd1;
        end else if (!word_valid && head_take) begin
            stored_count <= stored_count - 3'd1;
        end
    end

    // Free count
    // A popped entry is given back one cycle late, so that mac_tx_ready never
    // reaches the read issue. Eight entries cover the resulting seven-cycle loop.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pop_q       <= 1'b0;
            packet_sent <= 1'b0;
        end else begin
            pop_q       <= pop;
            packet_sent <= pop & mac_tx_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_count <= 4'(ENTRIES);
        end else if (word_issued && !pop_q) begin
            free_count <= free_count - 4'd1;
        end else if (!word_issued && pop_q) begin
            free_count <= free_count + 4'd1;
        end
    end

    assign credit_available = (free_count != 4'd0);
    assign busy             = (free_count != 4'(ENTRIES));

endmodule
