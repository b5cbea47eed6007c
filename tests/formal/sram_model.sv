// Macro wrappers for the proofs, with free read data
module sram_512x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [8:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [8:0]  rd_addr,
    output logic [31:0] rd_data
);

    (* anyseq *) logic [31:0] read_word;

    assign rd_data = read_word;

endmodule

module sram_256x32 (
    input  logic        clk,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    output logic [31:0] rd_data
);

    (* anyseq *) logic [31:0] read_word;

    assign rd_data = read_word;

endmodule
