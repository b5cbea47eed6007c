// Two-flop synchronizer with late resolution, in place of rtl/sync_2ff.sv
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] stage1;
    logic [WIDTH-1:0] stage2;
    logic [WIDTH-1:0] held;

    // The first flop of a bit whose input has just changed may resolve to the
    // old value at one edge, chosen freely by the solver, and must take the
    // input at the following edge. The output then follows after three edges
    // instead of two. Each bit of a bus chooses on its own.
    (* anyseq *) wire [WIDTH-1:0] late;
    logic [WIDTH-1:0] keep;

`ifdef SYNC_ON_TIME
    assign keep = '0;
`else
    assign keep = late & (d ^ stage1) & ~held;
`endif

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= '0;
            stage2 <= '0;
            held   <= '0;
        end else begin
            stage1 <= (stage1 & keep) | (d & ~keep);
            stage2 <= stage1;
            held   <= keep;
        end
    end

    assign q = stage2;

endmodule
