// 512x32 macro wrapper: write on port 0, read on port 1.
// The read port runs on the inverted clock because the macro holds dout1 only
// until the next rising edge of clk1. A read requested in cycle c is in
// rd_data from cycle c+3.
module sram_512x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    logic        clk_n;
    logic        rd_en_q;
    logic [8:0]  rd_addr_q;
    logic [31:0] dout1;
    logic [31:0] dout1_q;

    sky130_fd_sc_hd__clkinv_4 u_read_clock (
        .A(clk),
        .Y(clk_n)
    );

    // Read address register beside the macro
    always_ff @(posedge clk) begin
        rd_en_q   <= rd_en;
        rd_addr_q <= rd_addr;
    end

    sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
        .clk0  (clk),
        .csb0  (~wr_en),
        .web0  (1'b0),
        .wmask0(4'hf),
        .addr0 (wr_addr),
        .din0  (wr_data),
        .dout0 (),
        .clk1  (clk_n),
        .csb1  (~rd_en_q),
        .addr1 (rd_addr_q),
        .dout1 (dout1)
    );

    // Capture before the next clk1 rising edge ends the read
    always_ff @(posedge clk_n) begin
        dout1_q <= dout1;
    end

    always_ff @(posedge clk) begin
        rd_data <= dout1_q;
    end

endmodule
