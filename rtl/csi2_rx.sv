// Checks CSI-2 packets and frames their lines. The ECC-corrected header of each
// burst makes the packet a frame start, a line or ignored. A line's payload
// leaves as 32-bit words, up to two a cycle, while the CRC runs 8 bytes a cycle
// over payload and checksum together, so that a good line leaves a zero residue.
// The line ends with its header and CRC status after its last payload word.
module csi2_rx (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [1:0]  cfg_vc,
    input  logic [5:0]  cfg_dt,

    input  logic        word_valid,
    input  logic [63:0] word_data,
    input  logic [7:0]  word_bytes,
    input  logic        word_first,
    input  logic        burst_end,
    input  logic        burst_abort,

    output logic        line_start,
    output logic [10:0] line_number,
    output logic        line_first,
    output logic [1:0]  pay_count,
    output logic [31:0] pay_data0,
    output logic [31:0] pay_data1,
    output logic        line_end,
    output logic        line_header_error,
    output logic        line_crc_error,

    output logic        ev_ecc_corrected,
    output logic        ev_header_error,
    output logic        ev_crc_error
);

    // ECC parity masks over the 24 header bits, P5 down to P0
    localparam logic [143:0] PARITY_MASK = {
        24'hEFFC00,
        24'hDF03F0,
        24'hB8E38E,
        24'h749A6D,
        24'hF2555B,
        24'hF12CB7
    };

    // The four header bytes of word 0 enter the CRC as zeros. Starting from
    // this value, they leave the CSI-2 initial value 0xFFFF.
    localparam logic [15:0] CRC_START = 16'hEC2A;

    localparam logic [5:0] FRAME_START = 6'h00;

    // CSI-2 CRC-16, least significant bit first
    function automatic logic [15:0] crc_update(input logic [15:0] crc, input logic [63:0] data);
        logic [15:0] state;
        logic        feedback;
        state = crc;
        for (int i = 0; i < 64; i++) begin
            feedback = state[0] ^ data[i];
            state = (state >> 1) ^ ({16{feedback}} & 16'h8408);
        end
        return state;
    endfunction

    // The update is linear: bit j of the new state is the parity of
    // {data, state} under the 80-bit row j of CRC_TERMS, which keeps each bit
    // a balanced tree.
    function automatic logic [1279:0] crc_matrix();
        logic [1279:0] terms;
        logic [79:0]   unit;
        logic [15:0]   column;
        terms = '0;
        for (int k = 0; k < 80; k++) begin
            unit = 80'(1) << k;
            column = crc_update(unit[15:0], unit[79:16]);
            for (int j = 0; j < 16; j++) begin
                terms[80*j + k] = column[j];
            end
        end
        return terms;
    endfunction

    localparam logic [1279:0] CRC_TERMS = crc_matrix();

    // Header correction
    logic [23:0] header;
    logic [5:0]  syndrome;
    logic [23:0] header_flip;
    logic [23:0] header_fixed;
    logic        syndrome_single;
    logic        decode_corrected;
    logic        decode_error;

    assign header = word_data[23:0];

    always_comb begin
        for (int j = 0; j < 6; j++) begin
            syndrome[j] = ^(header & PARITY_MASK[24*j +: 24]) ^ word_data[24+j];
        end

        for (int i = 0; i < 24; i++) begin
            header_flip[i] = syndrome == {PARITY_MASK[120+i], PARITY_MASK[96+i], PARITY_MASK[72+i],
                                          PARITY_MASK[48+i], PARITY_MASK[24+i], PARITY_MASK[i]};
        end
    end

    assign header_fixed = header ^ header_flip;
    assign syndrome_single = syndrome != 6'd0 && (syndrome & (syndrome - 6'd1)) == 6'd0;
    assign decode_corrected = |header_flip || syndrome_single;
    assign decode_error = syndrome != 6'd0 && !decode_corrected;

    // Valid bytes from byte 0 up to the first missing one
    logic [7:0] decode_prefix;

    for (genvar i = 0; i < 8; i++) begin : g_prefix
        assign decode_prefix[i] = &word_bytes[i:0];
    end

    // Input stage
    logic        in_valid;
    logic        in_first;
    logic        in_end;
    logic        in_abort;
    logic [63:0] in_data;
    logic [7:0]  in_prefix;
    logic [7:0]  header_id;
    logic [16:0] header_crc_end;
    logic        header_corrected;
    logic        header_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_first <= 1'b0;
            in_end <= 1'b0;
            in_abort <= 1'b0;
        end else begin
            in_valid <= word_valid;
            in_first <= word_valid && word_first;
            in_end <= burst_end;
            in_abort <= burst_abort;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            in_data <= word_data;
            in_prefix <= decode_prefix;
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid && word_first) begin
            header_id <= header_fixed[7:0];
            header_crc_end <= 17'(header_fixed[23:8]) + 17'd6;
            header_corrected <= decode_corrected;
            header_error <= decode_error;
        end
    end

    // Packet state
    typedef enum logic [1:0] {
        IDLE,
        SHORT_PENDING,
        LINE,
        SKIP
    } packet_state_t;

    packet_state_t packet_state;
    packet_state_t packet_state_next;

    logic        line_header_bad;
    logic        pending_line;
    logic        pending_frame_start;
    logic [16:0] crc_left;
    logic [15:0] crc_state;
    logic [31:0] held_word;
    logic [10:0] next_line_number;
    logic        next_line_first;

    // Header classes
    logic header_present;
    logic header_long;
    logic header_vc_match;
    logic header_is_line;
    logic header_is_frame_start;

    assign header_present = in_prefix[3];
    assign header_long = in_prefix[4];
    assign header_vc_match = header_id[7:6] == cfg_vc;
    assign header_is_line = header_error || (header_vc_match && header_id[5:0] == cfg_dt);
    assign header_is_frame_start = !header_error && header_vc_match && header_id[5:0] == FRAME_START;

    // Line word: position of the checksum end and the payload halves
    logic        line_word;
    logic        hold_mode;
    logic [16:0] left_now;
    logic [7:0]  left_covers;
    logic        left_over_8;
    logic        left_from_6;
    logic        left_from_10;
    logic        last_needed;
    logic [7:0]  crc_mask;
    logic [63:0] crc_data;
    logic [15:0] crc_base;
    logic [15:0] crc_next;
    logic [31:0] lower_word;
    logic [31:0] upper_word;

    assign line_word = in_valid && !in_abort
                       && ((in_first && header_present && header_long && header_is_line)
                           || (!in_first && packet_state == LINE));
    assign hold_mode = in_first ? header_error : line_header_bad;
    assign left_now = in_first ? header_crc_end : crc_left;
    assign left_over_8 = left_now > 17'd8;
    assign left_from_6 = left_now >= 17'd6;
    assign left_from_10 = left_now >= 17'd10;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            left_covers[i] = left_now > 17'(i);
        end
    end

    // The last byte still inside the checksum when it ends in this word
    assign last_needed = in_prefix[3'(left_now[2:0] - 3'd1)];

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            crc_mask[i] = in_prefix[i] && (hold_mode || left_covers[i]) && !(in_first && i < 4);
            crc_data[8*i +: 8] = in_data[8*i +: 8] & {8{crc_mask[i]}};
        end
    end

    assign crc_base = in_first ? CRC_START : crc_state;

    always_comb begin
        for (int j = 0; j < 16; j++) begin
            crc_next[j] = ^({crc_data, crc_base} & CRC_TERMS[80*j +: 80]);
        end
    end

    assign lower_word = in_data[31:0];
    assign upper_word = in_data[63:32];

    // Word outcome. With a known word count the payload and checksum
    // positions are known at once. After an uncorrectable header the
    // checksum is the last two bytes of the burst, so the upper payload word
    // is held until the next word shows that it is not part of them.
    logic       word_done;
    logic       lower_take;
    logic       upper_take;
    logic       held_take;
    logic       word_cut_short;

    always_comb begin
        word_done = 1'b0;
        word_cut_short = 1'b0;
        lower_take = 1'b0;
        upper_take = 1'b0;
        held_take = 1'b0;

        if (hold_mode) begin
            word_done = !in_prefix[7];
            word_cut_short = in_first && !in_prefix[5];
            held_take = !in_first && in_prefix[1];
            lower_take = !in_first && in_prefix[5];
        end else begin
            if (left_over_8) begin
                word_cut_short = !in_prefix[7];
            end else begin
                word_cut_short = !last_needed;
            end
            word_done = !left_over_8 || word_cut_short;
            lower_take = !in_first && in_prefix[3] && left_from_6;
            upper_take = in_prefix[7] && left_from_10;
        end
    end

    // Packet control
    logic        start_now;
    logic        finish_now;
    logic        finish_crc_error;
    logic        finish_header_error;
    logic        frame_start_now;
    logic [1:0]  pay_count_next;
    logic [31:0] pay_data0_next;
    logic [31:0] pay_data1_next;

    always_comb begin
        packet_state_next = packet_state;
        start_now = 1'b0;
        finish_now = 1'b0;
        finish_crc_error = 1'b0;
        finish_header_error = line_header_bad;
        frame_start_now = 1'b0;

        if (in_abort) begin
            if (packet_state == LINE) begin
                finish_now = 1'b1;
                finish_crc_error = 1'b1;
            end
            packet_state_next = IDLE;
        end else begin
            if (in_valid && in_first) begin
                if (!header_present) begin
                    packet_state_next = SKIP;
                end else if (!header_long) begin
                    packet_state_next = SHORT_PENDING;
                end else if (header_is_line) begin
                    start_now = 1'b1;
                    finish_header_error = header_error;
                    finish_now = word_done;
                    finish_crc_error = word_cut_short;
                    packet_state_next = LINE;
                    if (word_done) begin
                        packet_state_next = SKIP;
                    end
                end else begin
                    packet_state_next = SKIP;
                end
            end else if (in_valid && packet_state == SHORT_PENDING) begin
                // More bytes after a 4-byte word 0: a long packet cut short
                start_now = pending_line;
                finish_now = pending_line;
                finish_crc_error = 1'b1;
                packet_state_next = SKIP;
            end else if (in_valid && packet_state == LINE) begin
                finish_now = word_done;
                finish_crc_error = word_cut_short;
                if (word_done) begin
                    packet_state_next = SKIP;
                end
            end

            // A burst of exactly four bytes is a short packet
            if (in_end) begin
                if (in_valid) begin
                    frame_start_now = in_first && header_present && !header_long && header_is_frame_start;
                end else begin
                    frame_start_now = packet_state == SHORT_PENDING && pending_frame_start;
                end

                // Still open: cut short, or at the true end after a bad header
                if (packet_state_next == LINE) begin
                    finish_now = 1'b1;
                    finish_crc_error = !hold_mode || (!line_word && crc_state != 16'd0);
                end
                packet_state_next = IDLE;
            end
        end
    end

    always_comb begin
        pay_count_next = 2'(lower_take) + 2'(upper_take) + 2'(held_take);
        if (!line_word) begin
            pay_count_next = 2'd0;
        end

        if (hold_mode) begin
            pay_data0_next = held_word;
            pay_data1_next = lower_word;
        end else begin
            pay_data0_next = in_first ? upper_word : lower_word;
            pay_data1_next = upper_word;
        end
    end

    // Packet context
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_state <= IDLE;
            line_header_bad <= 1'b0;
            pending_line <= 1'b0;
            pending_frame_start <= 1'b0;
        end else begin
            packet_state <= packet_state_next;
            if (in_valid && in_first) begin
                line_header_bad <= header_error;
                pending_line <= header_is_line;
                pending_frame_start <= header_is_frame_start;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (line_word) begin
            crc_left <= left_now - 17'd8;
            crc_state <= crc_next;
            held_word <= upper_word;
        end
    end

    // Line numbering
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_line_number <= '0;
            next_line_first <= 1'b0;
        end else if (frame_start_now) begin
            next_line_number <= '0;
            next_line_first <= 1'b1;
        end else if (start_now) begin
            next_line_number <= next_line_number + 11'd1;
            next_line_first <= 1'b0;
        end
    end

    // Line outputs. A line that ends on a word has its residue checked in
    // the next cycle, so its end follows the last payload words. A line that
    // ends on the burst end or an abort ends at once.
    logic check_pending;
    logic check_cut_short;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_start <= 1'b0;
            pay_count <= '0;
            line_end <= 1'b0;
            check_pending <= 1'b0;
            check_cut_short <= 1'b0;
            line_header_error <= 1'b0;
            line_crc_error <= 1'b0;
            ev_ecc_corrected <= 1'b0;
            ev_header_error <= 1'b0;
        end else begin
            line_start <= start_now;
            pay_count <= pay_count_next;
            line_end <= check_pending || (finish_now && !line_word);
            check_pending <= finish_now && line_word;
            if (finish_now) begin
                line_header_error <= finish_header_error;
                check_cut_short <= finish_crc_error;
            end
            if (check_pending) begin
                line_crc_error <= check_cut_short || crc_state != 16'd0;
            end else if (finish_now) begin
                line_crc_error <= finish_crc_error;
            end
            ev_ecc_corrected <= in_valid && in_first && header_present && header_corrected;
            ev_header_error <= in_valid && in_first && header_present && header_error;
        end
    end

    always_ff @(posedge clk) begin
        if (start_now) begin
            line_number <= next_line_number;
            line_first <= next_line_first;
        end
        if (pay_count_next != 2'd0) begin
            pay_data0 <= pay_data0_next;
            pay_data1 <= pay_data1_next;
        end
    end

    assign ev_crc_error = line_end && line_crc_error;

endmodule
