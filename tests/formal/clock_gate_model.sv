// Clock gate for the proofs
module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // The kit cell latches this while clk is low and passes the next rising
    // edge only on a 1. gate_model.tcl makes it the load enable of every flop
    // on gclk.
    (* keep *) logic gate_open;

    assign gate_open = enable | test_enable;

    formal_gated_clock u_cell (
        .clk (clk),
        .gclk(gclk)
    );

endmodule
