// Previous-line window and line buffer access for one slice.
// The line buffer is read word by word in a continuous stream, half-line
// after half-line, into a 16-pixel shift register. The loop sees its first
// ten pixels, which for the next group are the positions 3g-5 to 3g+4, and
// each group that enters shifts it by three. Reconstructed pixels are written
// back as pixel-pair words two and three cycles after the group's commit.
module line_window (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             slice_enable,
    input  logic             reads_allowed,

    input  logic             shift,
    output logic             window_ready,
    output logic [9:0][15:0] window,

    input  logic             recon_new,
    input  logic             group_odd,
    input  logic [2:0][15:0] recon,

    output logic             lb_wr_en,
    output logic [8:0]       lb_wr_addr,
    output logic [31:0]      lb_wr_data,
    output logic             lb_rd_en,
    output logic [8:0]       lb_rd_addr,
    input  logic [31:0]      lb_rd_data
);

    localparam int         CAPACITY  = 16;
    localparam logic [4:0] READY     = 5'd12;
    localparam logic [8:0] LAST_WORD = 9'd479;

    // Window
    logic [CAPACITY-1:0][15:0] pixels;
    logic [CAPACITY-1:0][15:0] pixels_next;
    logic [4:0]                count;
    logic [4:0]                count_left;
    logic [4:0]                count_next;

    // Reads in flight, issued one, two and three cycles ago
    logic [2:0] flight;
    logic [4:0] flight_pixels;
    logic       arrive;
    logic [8:0] read_address;

    // Writes
    logic        write_enable;
    logic [8:0]  write_address;
    logic [15:0] dangling;
    logic        second_write;

    // Read issue
    // A group enters only with positions up to 3g+6 in the window, and its
    // words are written two and three cycles after its commit, so the read
    // pointer stays at least three words ahead of the write pointer.
    // The line buffer runs on the ungated clock. Reads are issued only while
    // the slice has work that keeps its clock running until the data lands.
    assign flight_pixels = 5'd2 * ({4'd0, flight[0]} + {4'd0, flight[1]} + {4'd0, flight[2]});
    assign lb_rd_en      = reads_allowed
                           && ({1'b0, count} + {1'b0, flight_pixels} + 6'd2 <= 6'(CAPACITY));
    assign lb_rd_addr    = read_address;
    assign arrive        = flight[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight       <= '0;
            read_address <= '0;
        end else begin
            flight <= {flight[1:0], lb_rd_en};

            if (lb_rd_en) begin
                read_address <= (read_address == LAST_WORD) ? '0 : read_address + 9'd1;
            end
        end
    end

    // Window shift and fill
    assign window_ready = (count >= READY);
    assign window       = pixels[9:0];
    assign count_left   = shift ? count - 5'd3 : count;
    assign count_next   = arrive ? count_left + 5'd2 : count_left;

    for (genvar k = 0; k < CAPACITY; k++) begin : g_position
        logic [15:0] kept;

        if (k < CAPACITY - 3) begin : g_shift
            assign kept = shift ? pixels[k+3] : pixels[k];
        end else begin : g_top
            assign kept = pixels[k];
        end

        always_comb begin
            if (arrive && count_left == 5'(k)) begin
                pixels_next[k] = lb_rd_data[15:0];
            end else if (arrive && count_left == 5'(k - 1)) begin
                pixels_next[k] = lb_rd_data[31:16];
            end else begin
                pixels_next[k] = kept;
            end
        end
    end

    always_ff @(posedge clk) begin
        pixels <= pixels_next;
    end

    // The window starts five positions before pixel 0 of the first half-line
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 5'd5;
        end else begin
            count <= count_next;
        end
    end

    // Reconstructed words
    // A write waiting while the slice clock is stopped is masked, and is made
    // once the clock runs again.
    assign lb_wr_en = write_enable && slice_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_enable  <= 1'b0;
            lb_wr_addr    <= '0;
            write_address <= '0;
            second_write  <= 1'b0;
        end else begin
            write_enable <= recon_new || second_write;

            if (recon_new || second_write) begin
                lb_wr_addr    <= write_address;
                write_address <= (write_address == LAST_WORD) ? '0 : write_address + 9'd1;
            end

            second_write <= recon_new && group_odd;
        end
    end

    always_ff @(posedge clk) begin
        if (recon_new && !group_odd) begin
            lb_wr_data <= {recon[1], recon[0]};
            dangling   <= recon[2];
        end else if (recon_new) begin
            lb_wr_data <= {recon[0], dangling};
        end else if (second_write) begin
            lb_wr_data <= {recon[2], recon[1]};
        end
    end

    // A read and a write never meet on one address
    assert property (@(posedge clk) !(lb_rd_en && lb_wr_en && lb_rd_addr == lb_wr_addr));

endmodule
