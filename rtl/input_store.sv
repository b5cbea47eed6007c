// Input store: keeps each line's payload in two SRAM banks until the slices
// read it. Words 0 to 479 of a line form slice 0's half-line and 480 to 959
// slice 1's, and each half-line is admitted or dropped whole at its first word.
// A slice owns a circular 512-word region across both banks, so the two words
// of one cycle go to different banks, and it reads its words back in its own
// cycles of the read ports, followed by an end token once the line has ended.
module input_store #(
    parameter int NUM_SLICES = 2
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  cfg_enable,
    input  logic [31:0]           ptp_time_lo,

    // Lines from the packet checker
    input  logic                  line_start,
    input  logic [10:0]           line_number,
    input  logic                  line_first,
    input  logic [1:0]            pay_count,
    input  logic [31:0]           pay_data0,
    input  logic [31:0]           pay_data1,
    input  logic                  line_end,
    input  logic                  line_header_error,
    input  logic                  line_crc_error,

    // Half-lines towards the slices
    output logic [NUM_SLICES-1:0] hl_valid,
    output logic [10:0]           hl_line_number [NUM_SLICES],
    output logic [NUM_SLICES-1:0] hl_first_line,
    output logic [31:0]           hl_timestamp   [NUM_SLICES],
    output logic [NUM_SLICES-1:0] hl_header_error,
    output logic [NUM_SLICES-1:0] hl_crc_error,
    input  logic [NUM_SLICES-1:0] hl_done,
    output logic [NUM_SLICES-1:0] word_valid,
    output logic [NUM_SLICES-1:0] word_end,
    output logic [31:0]           word_data      [NUM_SLICES],
    input  logic [NUM_SLICES-1:0] word_ready,

    // Admission order towards the talker
    output logic                  order_valid,
    output logic [0:0]            order_slice,
    input  logic                  order_ready,

    output logic                  ev_line_dropped
);

    // The bank split gives each of exactly two slices half of every bank
    localparam int HALF_WORDS   = 480;
    localparam int LINE_WORDS   = 960;
    localparam int REGION_SPARE = 32;
    localparam int OUTPUT_DEPTH = 6;

    // Positions within a slice's region are 10 bits: 9 address bits and a
    // wrap bit, so that a full region differs from an empty one. Every
    // half-line starts at an even position.
    function automatic logic [9:0] round_up_even(input logic [9:0] position);
        return {position[9:1] + 9'(position[0]), 1'b0};
    endfunction

    // PTP time register
    // The MAC's input delay leaves 4.5 ns from its port, so the time is
    // registered before it is used here.
    logic [31:0] ptp_time_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ptp_time_q <= '0;
        end else begin
            ptp_time_q <= ptp_time_lo;
        end
    end

    // Current line
    logic        line_open;
    logic [10:0] word_index;
    logic [10:0] held_number;
    logic        held_first;
    logic        line_active;
    logic [10:0] current_number;
    logic        current_first;

    assign line_active    = line_start ? cfg_enable : line_open;
    assign current_number = line_start ? line_number : held_number;
    assign current_first  = line_start ? line_first : held_first;

    // Words of this cycle, the second one at word_index + 1
    logic        word0_present;
    logic        word1_present;
    logic        word0_slice;
    logic        word1_slice;

    assign word0_present = line_active && (pay_count != 2'd0) && (word_index < 11'(LINE_WORDS));
    assign word1_present = line_active && (pay_count == 2'd2) && (word_index < 11'(LINE_WORDS - 1));
    assign word0_slice   = (word_index >= 11'(HALF_WORDS));
    assign word1_slice   = (word_index >= 11'(HALF_WORDS - 1));

    // Frame timestamp
    logic [31:0] frame_timestamp;
    logic        timestamp_load;
    logic [31:0] timestamp_next;

    assign timestamp_load = word0_present && word_index == 11'd0 && current_first;
    assign timestamp_next = timestamp_load ? ptp_time_q : frame_timestamp;

    // Per-slice state, write side
    logic [NUM_SLICES-1:0] decided;
    logic [NUM_SLICES-1:0] half_open;
    logic [9:0]            fill_position    [NUM_SLICES];
    logic [NUM_SLICES-1:0] write_entry;
    logic [1:0]            descriptor_count [NUM_SLICES];

    // Per-slice state, read side
    logic [NUM_SLICES-1:0] head_entry;
    logic [NUM_SLICES-1:0] read_entry;
    logic [1:0]            read_pending     [NUM_SLICES];
    logic [8:0]            read_count       [NUM_SLICES];
    logic [8:0]            read_position    [NUM_SLICES];
    logic [2:0]            reserved         [NUM_SLICES];
    logic [9:0]            deliver_position [NUM_SLICES];
    logic [NUM_SLICES-1:0] end_delivered;

    // Descriptors, two a slice
    logic [10:0]           entry_line_number  [NUM_SLICES][2];
    logic                  entry_first_line   [NUM_SLICES][2];
    logic [31:0]           entry_timestamp    [NUM_SLICES][2];
    logic [8:0]            entry_words        [NUM_SLICES][2];
    logic                  entry_complete     [NUM_SLICES][2];
    logic                  entry_header_error [NUM_SLICES][2];
    logic                  entry_crc_error    [NUM_SLICES][2];

    // Order FIFO
    logic [3:0] order_slots;
    logic [1:0] order_write;
    logic [1:0] order_read;
    logic [2:0] order_count;
    logic       order_pop;

    // Admission
    logic [NUM_SLICES-1:0] request;
    logic [NUM_SLICES-1:0] admit;
    logic [NUM_SLICES-1:0] drop;
    logic [NUM_SLICES-1:0] writing;
    logic [9:0]            region_used [NUM_SLICES];
    logic [2:0]            order_used;

    always_comb begin
        order_used = order_count;
        for (int s = 0; s < NUM_SLICES; s++) begin
            request[s] = line_active && !decided[s] && (line_end
                         || (word0_present && word0_slice == 1'(s))
                         || (word1_present && word1_slice == 1'(s)));

            region_used[s] = fill_position[s] - deliver_position[s];

            admit[s] = request[s]
                       && (region_used[s] <= 10'(REGION_SPARE))
                       && (descriptor_count[s] != 2'd2)
                       && (order_used != 3'd4);
            drop[s]  = request[s] && !admit[s];

            order_used = order_used + 3'(admit[s]);

            writing[s] = half_open[s] || admit[s];
        end
    end

    // Word positions and bank writes
    logic        word0_write;
    logic        word1_write;
    logic [8:0]  position0;
    logic [7:0]  row1;
    logic [1:0]  arriving [NUM_SLICES];
    logic [9:0]  filled   [NUM_SLICES];
    logic [1:0]  added    [NUM_SLICES];
    logic        bank_write_enable  [2];
    logic [8:0]  bank_write_address [2];
    logic [31:0] bank_write_data    [2];

    assign word0_write = word0_present && writing[word0_slice];
    assign word1_write = word1_present && writing[word1_slice];
    assign position0   = fill_position[word0_slice][8:0];
    assign row1        = (word1_slice == word0_slice) ? position0[8:1] + 8'(position0[0])
                                                      : fill_position[word1_slice][8:1];

    always_comb begin
        for (int s = 0; s < NUM_SLICES; s++) begin
            arriving[s] = 2'(word0_present && word0_slice == 1'(s))
                        + 2'(word1_present && word1_slice == 1'(s));
            filled[s]   = fill_position[s] + 10'(arriving[s]);
            added[s]    = writing[s] ? arriving[s] : 2'd0;
        end

        // A word's bank is the parity of its index, since every half-line
        // starts at an even position.
        for (int b = 0; b < 2; b++) begin
            if (word_index[0] == 1'(b)) begin
                bank_write_enable[b]  = word0_write;
                bank_write_address[b] = {word0_slice, position0[8:1]};
                bank_write_data[b]    = pay_data0;
            end else begin
                bank_write_enable[b]  = word1_write;
                bank_write_address[b] = {word1_slice, row1};
                bank_write_data[b]    = pay_data1;
            end
        end
    end

    // Line and write-side state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_open       <= 1'b0;
            word_index      <= '0;
            held_number     <= '0;
            held_first      <= 1'b0;
            frame_timestamp <= '0;
            decided         <= '0;
            half_open       <= '0;
            write_entry     <= '1;
            for (int s = 0; s < NUM_SLICES; s++) begin
                fill_position[s] <= '0;
            end
        end else begin
            if (line_end) begin
                line_open <= 1'b0;
            end else if (line_start) begin
                line_open <= cfg_enable;
            end

            if (line_start) begin
                held_number <= line_number;
                held_first  <= line_first;
            end

            if (line_end) begin
                word_index <= '0;
            end else if (line_active) begin
                word_index <= word_index + 11'(word0_present) + 11'(word1_present);
            end

            frame_timestamp <= timestamp_next;

            for (int s = 0; s < NUM_SLICES; s++) begin
                decided[s]       <= !line_end && (decided[s] || request[s]);
                half_open[s]     <= !line_end && writing[s];
                if (writing[s]) begin
                    fill_position[s] <= line_end ? round_up_even(filled[s]) : filled[s];
                end
                if (admit[s]) begin
                    write_entry[s] <= !write_entry[s];
                end
            end
        end
    end

    // Write stage
    // Word counts and completion reach the descriptors in the cycle that the
    // write reaches the macro, so a slice never reads a word before it is in.
    logic        write_enable_q  [2];
    logic [8:0]  write_address_q [2];
    logic [31:0] write_data_q    [2];
    logic [1:0]  added_q         [NUM_SLICES];
    logic [NUM_SLICES-1:0] close_q;
    logic        header_error_q;
    logic        crc_error_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 2; b++) begin
                write_enable_q[b] <= 1'b0;
            end
            for (int s = 0; s < NUM_SLICES; s++) begin
                added_q[s] <= '0;
            end
            close_q        <= '0;
            header_error_q <= 1'b0;
            crc_error_q    <= 1'b0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                write_enable_q[b] <= bank_write_enable[b];
            end
            for (int s = 0; s < NUM_SLICES; s++) begin
                added_q[s] <= added[s];
                close_q[s] <= line_end && writing[s];
            end
            header_error_q <= line_header_error;
            crc_error_q    <= line_crc_error;
        end
    end

    always_ff @(posedge clk) begin
        for (int b = 0; b < 2; b++) begin
            write_address_q[b] <= bank_write_address[b];
            write_data_q[b]    <= bank_write_data[b];
        end
    end

    // Descriptor FIFOs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < NUM_SLICES; s++) begin
                descriptor_count[s] <= '0;
                for (int e = 0; e < 2; e++) begin
                    entry_line_number[s][e]  <= '0;
                    entry_first_line[s][e]   <= 1'b0;
                    entry_timestamp[s][e]    <= '0;
                    entry_words[s][e]        <= '0;
                    entry_complete[s][e]     <= 1'b0;
                    entry_header_error[s][e] <= 1'b0;
                    entry_crc_error[s][e]    <= 1'b0;
                end
            end
            head_entry <= '0;
        end else begin
            for (int s = 0; s < NUM_SLICES; s++) begin
                descriptor_count[s] <= descriptor_count[s] + 2'(admit[s]) - 2'(hl_done[s]);
                if (hl_done[s]) begin
                    head_entry[s] <= !head_entry[s];
                end

                for (int e = 0; e < 2; e++) begin
                    if (admit[s] && write_entry[s] != 1'(e)) begin
                        entry_line_number[s][e]  <= current_number;
                        entry_first_line[s][e]   <= current_first;
                        entry_timestamp[s][e]    <= timestamp_next;
                        entry_words[s][e]        <= '0;
                        entry_complete[s][e]     <= 1'b0;
                        entry_header_error[s][e] <= 1'b0;
                        entry_crc_error[s][e]    <= 1'b0;
                    end else if (write_entry[s] == 1'(e)) begin
                        entry_words[s][e] <= entry_words[s][e] + 9'(added_q[s]);
                        if (close_q[s]) begin
                            entry_complete[s][e]     <= 1'b1;
                            entry_header_error[s][e] <= header_error_q;
                            entry_crc_error[s][e]    <= crc_error_q;
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        for (int s = 0; s < NUM_SLICES; s++) begin
            hl_valid[s]        = (descriptor_count[s] != 2'd0);
            hl_line_number[s]  = entry_line_number[s][head_entry[s]];
            hl_first_line[s]   = entry_first_line[s][head_entry[s]];
            hl_timestamp[s]    = entry_timestamp[s][head_entry[s]];
            hl_header_error[s] = entry_header_error[s][head_entry[s]];
            hl_crc_error[s]    = entry_crc_error[s][head_entry[s]];
        end
    end

    // Order FIFO
    assign order_valid = (order_count != 3'd0);
    assign order_slice = order_slots[order_read];
    assign order_pop   = order_valid && order_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_slots <= '0;
            order_write <= '0;
            order_read  <= '0;
            order_count <= '0;
        end else begin
            // Slice 0 goes first when both halves of a line are admitted together
            if (admit[0] || admit[1]) begin
                order_slots[order_write] <= !admit[0];
            end
            if (admit[0] && admit[1]) begin
                order_slots[order_write + 2'd1] <= 1'b1;
            end
            order_write <= order_write + 2'(admit[0]) + 2'(admit[1]);
            order_read  <= order_read + 2'(order_pop);
            order_count <= order_count + 3'(admit[0]) + 3'(admit[1]) - 3'(order_pop);
        end
    end

    // Read slots
    // Slice 0 reads in even cycles and slice 1 in odd ones, up to one word
    // from each bank, against credits for its FIFO entries and the reads in
    // flight.
    logic                  phase;
    logic [NUM_SLICES-1:0] issue_two;
    logic [NUM_SLICES-1:0] issue_one;
    logic [NUM_SLICES-1:0] issue_end;
    logic [1:0]            issued    [NUM_SLICES];
    logic [8:0]            available [NUM_SLICES];
    logic [2:0]            credit    [NUM_SLICES];

    always_comb begin
        for (int s = 0; s < NUM_SLICES; s++) begin
            available[s] = entry_words[s][read_entry[s]] - read_count[s];
            credit[s]    = 3'(OUTPUT_DEPTH) - reserved[s];

            issue_two[s] = phase == 1'(s) && read_pending[s] != 2'd0
                           && available[s] >= 9'd2 && credit[s] >= 3'd2;
            issue_one[s] = phase == 1'(s) && read_pending[s] != 2'd0 && !issue_two[s]
                           && available[s] != 9'd0 && credit[s] != 3'd0;
            issue_end[s] = phase == 1'(s) && read_pending[s] != 2'd0
                           && entry_complete[s][read_entry[s]]
                           && available[s] == 9'd0 && credit[s] != 3'd0;
            issued[s]    = issue_two[s] ? 2'd2 : 2'(issue_one[s] || issue_end[s]);
        end
    end

    // Bank read requests
    logic [8:0]  slot_position;
    logic [7:0]  slot_next_address;
    logic        slot_first_bank;
    logic        bank_read_enable  [2];
    logic [8:0]  bank_read_address [2];
    logic [31:0] bank_read_data    [2];

    assign slot_position      = read_position[phase];
    assign slot_next_address  = slot_position[8:1] + 8'(slot_position[0]);
    assign slot_first_bank    = slot_position[0];

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            if (slot_first_bank == 1'(b)) begin
                bank_read_enable[b]  = issue_two[phase] || issue_one[phase];
                bank_read_address[b] = {phase, slot_position[8:1]};
            end else begin
                bank_read_enable[b]  = issue_two[phase];
                bank_read_address[b] = {phase, slot_next_address};
            end
        end
    end

    // Banks
    sram_512x32 u_bank0 (
        .clk    (clk),
        .wr_en  (write_enable_q[0]),
        .wr_addr(write_address_q[0]),
        .wr_data(write_data_q[0]),
        .rd_en  (bank_read_enable[0]),
        .rd_addr(bank_read_address[0]),
        .rd_data(bank_read_data[0])
    );

    sram_512x32 u_bank1 (
        .clk    (clk),
        .wr_en  (write_enable_q[1]),
        .wr_addr(write_address_q[1]),
        .wr_data(write_data_q[1]),
        .rd_en  (bank_read_enable[1]),
        .rd_addr(bank_read_address[1]),
        .rd_data(bank_read_data[1])
    );

    // Read tags, aligned with the bank read data
    logic [1:0] tag_words [3];
    logic       tag_end   [3];
    logic       tag_bank  [3];
    logic       tag_slice [3];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < 3; k++) begin
                tag_words[k] <= '0;
                tag_end[k]   <= 1'b0;
                tag_bank[k]  <= 1'b0;
                tag_slice[k] <= 1'b0;
            end
        end else begin
            tag_words[0] <= issued[phase];
            tag_end[0]   <= issue_end[phase];
            tag_bank[0]  <= slot_first_bank;
            tag_slice[0] <= phase;
            for (int k = 1; k < 3; k++) begin
                tag_words[k] <= tag_words[k-1];
                tag_end[k]   <= tag_end[k-1];
                tag_bank[k]  <= tag_bank[k-1];
                tag_slice[k] <= tag_slice[k-1];
            end
        end
    end

    // Read-ahead FIFOs and delivery
    logic [32:0]           push_first;
    logic [32:0]           push_second;
    logic [NUM_SLICES-1:0] head_valid;
    logic [32:0]           head_data [NUM_SLICES];
    logic [NUM_SLICES-1:0] pop;

    assign push_first  = {tag_end[2], bank_read_data[tag_bank[2]]};
    assign push_second = {1'b0, bank_read_data[!tag_bank[2]]};

    for (genvar s = 0; s < NUM_SLICES; s++) begin : g_output
        store_word_fifo u_fifo (
            .clk        (clk),
            .rst_n      (rst_n),
            .push_count (tag_slice[2] == 1'(s) ? tag_words[2] : 2'd0),
            .push_first (push_first),
            .push_second(push_second),
            .pop        (pop[s]),
            .head_valid (head_valid[s]),
            .head_data  (head_data[s])
        );

        // Words of the next half-line wait until the slice has let go of this one
        assign word_valid[s] = head_valid[s] && !end_delivered[s];
        assign word_end[s]   = head_valid[s] && head_data[s][32];
        assign word_data[s]  = head_data[s][31:0];
        assign pop[s]        = word_valid[s] && word_ready[s];
    end

    // Read-side state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase         <= 1'b0;
            read_entry    <= '0;
            end_delivered <= '0;
            for (int s = 0; s < NUM_SLICES; s++) begin
                read_pending[s]     <= '0;
                read_count[s]       <= '0;
                read_position[s]    <= '0;
                reserved[s]         <= '0;
                deliver_position[s] <= '0;
            end
        end else begin
            phase <= !phase;

            for (int s = 0; s < NUM_SLICES; s++) begin
                read_pending[s] <= read_pending[s] + 2'(admit[s]) - 2'(issue_end[s]);
                reserved[s]     <= reserved[s] + 3'(issued[s]) - 3'(pop[s]);

                if (issue_end[s]) begin
                    read_entry[s]    <= !read_entry[s];
                    read_count[s]    <= '0;
                    read_position[s] <= {read_position[s][8:1] + 8'(read_position[s][0]), 1'b0};
                end else begin
                    read_count[s]    <= read_count[s] + 9'(issued[s]);
                    read_position[s] <= read_position[s] + 9'(issued[s]);
                end

                if (pop[s] && word_end[s]) begin
                    deliver_position[s] <= round_up_even(deliver_position[s]);
                end else if (pop[s]) begin
                    deliver_position[s] <= deliver_position[s] + 10'd1;
                end

                if (hl_done[s]) begin
                    end_delivered[s] <= 1'b0;
                end else if (pop[s] && word_end[s]) begin
                    end_delivered[s] <= 1'b1;
                end
            end
        end
    end

    // Dropped half-lines
    // Two drops in one cycle happen only at a line end, and line ends are
    // several cycles apart, so a backlog of one event is enough.
    logic [1:0] drop_total;
    logic       drop_backlog;

    assign drop_total = 2'(drop[0]) + 2'(drop[1]) + 2'(drop_backlog);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ev_line_dropped <= 1'b0;
            drop_backlog    <= 1'b0;
        end else begin
            ev_line_dropped <= (drop_total != 2'd0);
            drop_backlog    <= (drop_total >= 2'd2);
        end
    end

endmodule
