// Pixel fetch for one slice.
// Reads the head half-line's pixel-pair words from the input store, pads a
// short half-line to 960 pixels with (16, 128), and assembles groups of three
// pixels in a four-pixel queue. A complete group waits in the group register
// until the loop takes it. The descriptor is latched when its end token
// arrives, and passed to the info outputs when the half-line's last group
// enters the loop.
module pixel_fetch (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        hl_valid,
    input  logic [10:0] hl_line_number,
    input  logic        hl_first_line,
    input  logic [31:0] hl_timestamp,
    input  logic        hl_header_error,
    input  logic        hl_crc_error,
    output logic        hl_done,
    input  logic        word_valid,
    input  logic        word_end,
    input  logic [31:0] word_data,
    output logic        word_ready,

    output logic        group_valid,
    output logic [47:0] group_pixels,
    output logic        group_flat,
    input  logic        group_take,
    output logic        fetch_busy,

    output logic [10:0] info_line_number,
    output logic        info_first_line,
    output logic        info_header_error,
    output logic        info_crc_error,
    output logic [31:0] info_timestamp
);

    localparam logic [8:0]  WORDS      = 9'd480;
    localparam logic [8:0]  LAST_GROUP = 9'd319;
    localparam logic [31:0] PAD_WORD   = 32'h1080_1080;

    // Half-line state
    logic       line_open;
    logic       line_flat;
    logic       end_seen;
    logic       info_pending;
    logic       line_buffer_loaded;
    logic [8:0] word_count;
    logic [8:0] group_count;

    // Descriptor copy, taken with the end token
    logic [10:0] end_line_number;
    logic        end_first_line;
    logic [31:0] end_timestamp;
    logic        end_header_error;
    logic        end_crc_error;

    // Pixel queue and group register
    logic [3:0][15:0] queue;
    logic [2:0]       queue_count;
    logic             group_last;

    logic             words_done;
    logic             move;
    logic [2:0]       queue_left;
    logic             space;
    logic             store_accept;
    logic             take_end;
    logic             take_data;
    logic             take_pad;
    logic             word_in;
    logic [31:0]      in_word;
    logic [3:0][15:0] queue_next;
    logic [2:0]       queue_count_next;

    // Group move and queue space
    assign words_done = (word_count == WORDS);
    assign move       = (queue_count >= 3'd3)
                        && (!group_valid || group_take)
                        && (group_count != LAST_GROUP || end_seen);
    assign queue_left = move ? queue_count - 3'd3 : queue_count;
    assign space      = (queue_left <= 3'd2);

    // Store handshake
    // The next end token waits until the previous half-line's descriptor copy
    // has moved to the info outputs.
    assign word_ready   = line_open && !end_seen && !info_pending && (words_done || space);
    assign store_accept = word_valid && word_ready;
    assign take_end     = store_accept && word_end;
    assign take_data    = store_accept && !word_end && !words_done;
    assign take_pad     = line_open && end_seen && !words_done && space;
    assign word_in      = take_data || take_pad;
    assign in_word      = take_pad ? PAD_WORD : word_data;

    // Queue update
    always_comb begin
        queue_next       = queue;
        queue_count_next = queue_left;

        if (move) begin
            queue_next[0] = queue[3];
        end

        if (word_in) begin
            queue_next[queue_left]        = in_word[15:0];
            queue_next[queue_left + 3'd1] = in_word[31:16];
            queue_count_next              = queue_left + 3'd2;
        end
    end

    always_ff @(posedge clk) begin
        queue <= queue_next;
    end

    // A half-line is open here, waiting to open, or has a group still to enter
    assign fetch_busy = hl_valid || line_open || group_valid;

    // Half-line sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open          <= 1'b0;
            line_flat          <= 1'b1;
            end_seen           <= 1'b0;
            info_pending       <= 1'b0;
            line_buffer_loaded <= 1'b0;
            word_count         <= '0;
            group_count        <= '0;
            queue_count        <= '0;
            hl_done            <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            hl_done     <= take_end;

            if (!line_open && hl_valid) begin
                line_open <= 1'b1;
                line_flat <= hl_first_line || !line_buffer_loaded;
            end

            if (word_in) begin
                word_count <= word_count + 9'd1;
            end

            if (take_end) begin
                end_seen     <= 1'b1;
                info_pending <= 1'b1;
            end

            if (move) begin
                if (group_count == LAST_GROUP) begin
                    group_count        <= '0;
                    word_count         <= '0;
                    end_seen           <= 1'b0;
                    line_open          <= 1'b0;
                    line_buffer_loaded <= 1'b1;
                end else begin
                    group_count <= group_count + 9'd1;
                end
            end

            if (group_take && group_last) begin
                info_pending <= 1'b0;
            end
        end
    end

    // Descriptor copy at the end token
    always_ff @(posedge clk) begin
        if (take_end) begin
            end_line_number  <= hl_line_number;
            end_first_line   <= hl_first_line;
            end_timestamp    <= hl_timestamp;
            end_header_error <= hl_header_error;
            end_crc_error    <= hl_crc_error;
        end
    end

    // Group register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_valid <= 1'b0;
        end else if (move) begin
            group_valid <= 1'b1;
        end else if (group_take) begin
            group_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (move) begin
            group_pixels <= {queue[2], queue[1], queue[0]};
            group_flat   <= line_flat;
            group_last   <= (group_count == LAST_GROUP);
        end
    end

    // Half-line information for the last group's record
    always_ff @(posedge clk) begin
        if (group_take && group_last) begin
            info_line_number  <= end_line_number;
            info_first_line   <= end_first_line;
            info_timestamp    <= end_timestamp;
            info_header_error <= end_header_error;
            info_crc_error    <= end_crc_error;
        end
    end

endmodule
