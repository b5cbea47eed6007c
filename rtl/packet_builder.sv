// Packet builder. For each admitted half-line we wait for that slice's chunk,
// take it, and copy its 240 words from the rate buffer to words 11 to 250 of a
// free transmit-buffer slot, one address a cycle. Words past a substream's
// length are written as zero without a read. The 11 header words follow. Their
// configuration fields and timestamp are taken in one cycle, as the last chunk
// word is written, so that every field of a packet comes from one state of the
// registers. The slot then goes to the reader.
module packet_builder (
    input  logic        clk,
    input  logic        rst_n,

    // Configuration
    input  logic [7:0]  cfg_subtype,
    input  logic [47:0] cfg_dest_mac,
    input  logic [47:0] cfg_src_mac,
    input  logic [15:0] cfg_vlan_tci,
    input  logic [63:0] cfg_stream_id,
    input  logic [31:0] cfg_pt_offset_lo,

    // Admission order from the input store
    input  logic        order_valid,
    input  logic        order_slice,
    output logic        order_ready,

    // Chunks from the slices
    input  logic [1:0]  chunk_valid,
    input  logic [10:0] chunk_line_number  [2],
    input  logic [1:0]  chunk_first_line,
    input  logic [1:0]  chunk_header_error,
    input  logic [1:0]  chunk_crc_error,
    input  logic [31:0] chunk_timestamp    [2],
    input  logic [23:0] chunk_lengths      [2],
    output logic [1:0]  chunk_taken,
    output logic [7:0]  copy_pointer       [2],

    // Rate-buffer reads
    output logic [1:0]  rb_rd_en,
    output logic [7:0]  rb_rd_addr,
    input  logic [31:0] rb_rd_data         [2],

    // Transmit-buffer writes
    output logic [1:0]  tx_wr_en,
    output logic [8:0]  tx_wr_addr,
    output logic [31:0] tx_wr_data,

    // Slots
    input  logic [1:0]  slot_released,
    output logic        packet_ready,
    output logic        packet_slice,

    output logic        busy
);

    localparam logic [7:0] CHUNK_WORDS = 8'd240;
    localparam logic [5:0] REGION_LAST = 6'd59;
    localparam logic [7:0] HEADER_LAST = 8'd10;
    localparam logic [7:0] CHUNK_FIRST = 8'd11;
    localparam logic [7:0] CHUNK_LAST  = 8'd250;

    typedef enum logic [1:0] {
        IDLE,
        COPY,
        HEADER
    } phase_t;

    phase_t      phase;
    logic        order_held;
    logic        held_slice;
    logic        start;
    logic [1:0]  slots_used [2];
    logic [1:0]  write_slot;
    logic        copy_slice;
    logic        copy_slot;

    logic [10:0] line_number;
    logic        first_line;
    logic        header_error;
    logic        crc_error;
    logic [31:0] chunk_time;
    logic [5:0]  region_length [4];

    logic [7:0]  read_address;
    logic [1:0]  region;
    logic [5:0]  region_offset;
    logic        read_skip;
    logic        request_valid;
    logic        request_skip;
    logic [2:0]  flight_valid;
    logic [2:0]  flight_skip;
    logic        chunk_word_valid;
    logic [31:0] chunk_word;

    logic [7:0]  write_offset;
    logic        wr_valid_q;
    logic [7:0]  wr_offset_q;
    logic [31:0] wr_data_q;
    logic [7:0]  sequence_number;
    logic        header_take;
    logic [7:0]  header_subtype;
    logic [47:0] header_dest_mac;
    logic [47:0] header_src_mac;
    logic [15:0] header_vlan_tci;
    logic [63:0] header_stream_id;
    logic [31:0] timestamp;
    logic [15:0] line_field;
    logic [351:0] header_bytes;
    logic [31:0] header_word;

    // Order entry
    assign order_ready = ~order_held;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_held <= 1'b0;
            held_slice <= 1'b0;
        end else if (order_valid && !order_held) begin
            order_held <= 1'b1;
            held_slice <= order_slice;
        end else if (start) begin
            order_held <= 1'b0;
        end
    end

    // Chunk take
    assign start = (phase == IDLE) & order_held & chunk_valid[held_slice] & (slots_used[held_slice] != 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_taken <= '0;
        end else begin
            chunk_taken[0] <= start & ~held_slice;
            chunk_taken[1] <= start & held_slice;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_slice   <= 1'b0;
            copy_slot    <= 1'b0;
            line_number  <= '0;
            first_line   <= 1'b0;
            header_error <= 1'b0;
            crc_error    <= 1'b0;
            chunk_time   <= '0;
            for (int r = 0; r < 4; r++) begin
                region_length[r] <= '0;
            end
        end else if (start) begin
            copy_slice   <= held_slice;
            copy_slot    <= write_slot[held_slice];
            line_number  <= chunk_line_number[held_slice];
            first_line   <= chunk_first_line[held_slice];
            header_error <= chunk_header_error[held_slice];
            crc_error    <= chunk_crc_error[held_slice];
            chunk_time   <= chunk_timestamp[held_slice];
            for (int r = 0; r < 4; r++) begin
                region_length[r] <= chunk_lengths[held_slice][6*r +: 6];
            end
        end
    end

    // Slot use per slice
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot <= '0;
        end else if (start) begin
            write_slot[held_slice] <= ~write_slot[held_slice];
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slots
        logic taken_here;

        assign taken_here = start & (held_slice == 1'(s));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                slots_used[s] <= '0;
            end else if (taken_here && !slot_released[s]) begin
                slots_used[s] <= slots_used[s] + 2'd1;
            end else if (!taken_here && slot_released[s]) begin
                slots_used[s] <= slots_used[s] - 2'd1;
            end
        end
    end

    // Phase
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
        end else begin
            case (phase)
                IDLE: begin
                    if (start) begin
                        phase <= COPY;
                    end
                end
                COPY: begin
                    if (chunk_word_valid && write_offset == CHUNK_LAST) begin
                        phase <= HEADER;
                    end
                end
                HEADER: begin
                    if (write_offset == HEADER_LAST) begin
                        phase <= IDLE;
                    end
                end
                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // Rate-buffer read, one address a cycle
    assign read_skip = (region_offset >= region_length[region]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address  <= CHUNK_WORDS;
            region        <= '0;
            region_offset <= '0;
        end else if (start) begin
            read_address  <= '0;
            region        <= '0;
            region_offset <= '0;
        end else if (read_address != CHUNK_WORDS) begin
            read_address <= read_address + 8'd1;
            if (region_offset == REGION_LAST) begin
                region        <= region + 2'd1;
                region_offset <= '0;
            end else begin
                region_offset <= region_offset + 6'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_skip  <= 1'b0;
            rb_rd_en      <= '0;
            rb_rd_addr    <= '0;
        end else begin
            request_valid <= (read_address != CHUNK_WORDS);
            request_skip  <= read_skip;
            rb_rd_en[0]   <= (read_address != CHUNK_WORDS) & ~read_skip & ~copy_slice;
            rb_rd_en[1]   <= (read_address != CHUNK_WORDS) & ~read_skip & copy_slice;
            rb_rd_addr    <= read_address;
        end
    end

    // Read data lands in the third cycle after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight_valid <= '0;
            flight_skip  <= '0;
        end else begin
            flight_valid <= {flight_valid[1:0], request_valid};
            flight_skip  <= {flight_skip[1:0], request_skip};
        end
    end

    assign chunk_word_valid = flight_valid[2];
    assign chunk_word       = flight_skip[2] ? 32'd0 : rb_rd_data[copy_slice];

    // Addresses read or skipped, counted as their words land
    for (genvar s = 0; s < 2; s++) begin : g_pointer
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                copy_pointer[s] <= CHUNK_WORDS;
            end else if (start && held_slice == 1'(s)) begin
                copy_pointer[s] <= '0;
            end else if (chunk_word_valid && copy_slice == 1'(s)) begin
                copy_pointer[s] <= copy_pointer[s] + 8'd1;
            end
        end
    end

    // Header fields, taken from the configuration in the cycle of the last chunk word
    assign header_take = (phase == COPY) & chunk_word_valid & (write_offset == CHUNK_LAST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_subtype   <= '0;
            header_dest_mac  <= '0;
            header_src_mac   <= '0;
            header_vlan_tci  <= '0;
            header_stream_id <= '0;
            timestamp        <= '0;
        end else if (header_take) begin
            header_subtype   <= cfg_subtype;
            header_dest_mac  <= cfg_dest_mac;
            header_src_mac   <= cfg_src_mac;
            header_vlan_tci  <= cfg_vlan_tci;
            header_stream_id <= cfg_stream_id;
            timestamp        <= chunk_time + cfg_pt_offset_lo;
        end
    end

    assign line_field = {copy_slice, header_error, crc_error, first_line, 1'b0, line_number};

    assign header_bytes = {
        header_dest_mac,
        header_src_mac,
        16'h8100,
        header_vlan_tci,
        16'h22F0,
        8'h03,
        8'h81,
        sequence_number,
        8'h00,
        header_stream_id,
        timestamp,
        8'h02,
        header_subtype,
        16'h0000,
        16'h03C2,
        16'h0000,
        line_field
    };

    always_comb begin
        header_word = '0;
        for (int w = 0; w <= 10; w++) begin
            if (write_offset == 8'(w)) begin
                header_word = header_bytes[32*(10-w) +: 32];
            end
        end
    end

    // Slot write, chunk words then header words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_offset <= '0;
        end else if (start) begin
            write_offset <= CHUNK_FIRST;
        end else if (phase == COPY && chunk_word_valid) begin
            if (write_offset == CHUNK_LAST) begin
                write_offset <= '0;
            end else begin
                write_offset <= write_offset + 8'd1;
            end
        end else if (phase == HEADER) begin
            write_offset <= write_offset + 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q  <= 1'b0;
            wr_offset_q <= '0;
            wr_data_q   <= '0;
        end else begin
            wr_valid_q  <= chunk_word_valid | (phase == HEADER);
            wr_offset_q <= write_offset;
            if (phase == HEADER) begin
                wr_data_q <= header_word;
            end else begin
                wr_data_q <= chunk_word;
            end
        end
    end

    assign tx_wr_en[0] = wr_valid_q & ~copy_slice;
    assign tx_wr_en[1] = wr_valid_q & copy_slice;
    assign tx_wr_addr  = {copy_slot, wr_offset_q};
    assign tx_wr_data  = wr_data_q;

    // Slot complete once the last header word is in the write register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_ready    <= 1'b0;
            sequence_number <= '0;
        end else begin
            packet_ready <= (phase == HEADER) & (write_offset == HEADER_LAST);
            if (packet_ready) begin
                sequence_number <= sequence_number + 8'd1;
            end
        end
    end

    assign packet_slice = copy_slice;

    assign busy = (order_valid & ~order_held)
                | (order_held & chunk_valid[held_slice])
                | (phase != IDLE)
                | wr_valid_q
                | packet_ready;

endmodule
