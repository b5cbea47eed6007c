// Gated clock output of the formal clock gate model, removed by gate_model.tcl
module formal_gated_clock (
    input  clk,
    output gclk
);
endmodule
