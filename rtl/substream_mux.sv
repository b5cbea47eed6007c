// Substream multiplexer and chunk handshake. Each cycle it takes one word from
// the balance FIFOs, round robin, and writes it to the rate buffer at its chunk
// address (60 s + n for word n of substream s). Once the last word of every
// substream is written, the chunk is offered to the talker, and words of the
// next chunk then wait until the talker's copy pointer has passed them.
module substream_mux (
    input  logic             clk,
    input  logic             rst_n,

    input  logic [3:0]       head_valid,
    input  logic [3:0][31:0] head_data,
    input  logic [3:0]       head_last,
    output logic [3:0]       head_pop,

    input  logic             info_load,
    input  logic [10:0]      info_line_number,
    input  logic             info_first_line,
    input  logic             info_header_error,
    input  logic             info_crc_error,
    input  logic [31:0]      info_timestamp,
    output logic             info_held,

    output logic             rb_wr_en,
    output logic [7:0]       rb_wr_addr,
    output logic [31:0]      rb_wr_data,

    output logic             chunk_valid,
    output logic [10:0]      chunk_line_number,
    output logic             chunk_first_line,
    output logic             chunk_header_error,
    output logic             chunk_crc_error,
    output logic [31:0]      chunk_timestamp,
    output logic [23:0]      chunk_lengths,
    input  logic             chunk_taken,
    input  logic [7:0]       copy_pointer,
    output logic             busy
);

    localparam logic [7:0] COPY_IDLE = 8'd240;

    // Rate buffer state towards the talker
    typedef enum logic [1:0] {
        BUFFER_FREE,
        CHUNK_OFFERED,
        CHUNK_TAKEN,
        CHUNK_COPYING
    } buffer_state_t;

    buffer_state_t buffer_state;
    logic [3:0]    done;
    logic [5:0]    position [4];
    logic [7:0]    address  [4];
    logic [1:0]    turn;

    assign chunk_valid = buffer_state == CHUNK_OFFERED;

    // Writable heads
    logic [3:0] eligible;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            address[s]  = 8'(60 * s) + 8'(position[s]);
            eligible[s] = head_valid[s]
                       && !done[s]
                       && (buffer_state == BUFFER_FREE
                           || (buffer_state == CHUNK_COPYING && copy_pointer > address[s]));
        end
    end

    // Round robin from the substream after the last one served
    logic       selected_valid;
    logic [1:0] selected;

    always_comb begin
        selected_valid = 1'b0;
        selected       = turn;
        for (int i = 3; i >= 0; i--) begin
            if (eligible[turn + 2'(i)]) begin
                selected_valid = 1'b1;
                selected       = turn + 2'(i);
            end
        end
    end

    always_comb begin
        head_pop = '0;
        head_pop[selected] = selected_valid;
    end

    // Rate buffer write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_wr_en <= 1'b0;
            turn     <= '0;
        end else begin
            rb_wr_en <= selected_valid;
            if (selected_valid) begin
                turn <= selected + 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (selected_valid) begin
            rb_wr_addr <= address[selected];
            rb_wr_data <= head_data[selected];
        end
    end

    // Word positions and lengths
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 4; s++) begin
                position[s] <= '0;
            end
            chunk_lengths <= '0;
        end else if (selected_valid) begin
            if (head_last[selected]) begin
                position[selected] <= '0;

                // Constant part-selects only. Yosys writes a variable-base part-select
                // store as a negative-base read, which Verilator evaluates wrongly.
                for (int s = 0; s < 4; s++) begin
                    if (selected == 2'(s)) begin
                        chunk_lengths[6 * s +: 6] <= position[s] + 6'd1;
                    end
                end
            end else begin
                position[selected] <= position[selected] + 6'd1;
            end
        end
    end

    // Chunk handshake
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_state <= BUFFER_FREE;
            done         <= '0;
            info_held    <= 1'b0;
        end else begin
            if (info_load) begin
                info_held <= 1'b1;
            end

            if (selected_valid && head_last[selected]) begin
                done[selected] <= 1'b1;
            end

            case (buffer_state)
                BUFFER_FREE: begin
                    if (&done) begin
                        buffer_state <= CHUNK_OFFERED;
                        done         <= '0;
                    end
                end

                CHUNK_OFFERED: begin
                    if (chunk_taken) begin
                        buffer_state <= CHUNK_TAKEN;
                    end
                end

                // The copy pointer is 240 until the talker starts, so wait for it to leave 240
                CHUNK_TAKEN: begin
                    if (copy_pointer != COPY_IDLE) begin
                        buffer_state <= CHUNK_COPYING;
                    end
                end

                CHUNK_COPYING: begin
                    if (copy_pointer == COPY_IDLE) begin
                        buffer_state <= BUFFER_FREE;
                        info_held    <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Half-line information, held from the last group until the copy has ended
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chunk_line_number  <= '0;
            chunk_first_line   <= 1'b0;
            chunk_header_error <= 1'b0;
            chunk_crc_error    <= 1'b0;
            chunk_timestamp    <= '0;
        end else if (info_load) begin
            chunk_line_number  <= info_line_number;
            chunk_first_line   <= info_first_line;
            chunk_header_error <= info_header_error;
            chunk_crc_error    <= info_crc_error;
            chunk_timestamp    <= info_timestamp;
        end
    end

    assign busy = buffer_state != BUFFER_FREE || done != '0 || rb_wr_en;

endmodule
