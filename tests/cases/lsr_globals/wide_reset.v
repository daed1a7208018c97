// ============================================================================
// wide_reset.v : a register bank on one synchronous reset
// ============================================================================
module wide_reset (
    input  wire        clk,
    input  wire        reset_in,
    input  wire [31:0] a,
    output reg  [31:0] q
);
    reg reset;

    always @(posedge clk) reset <= reset_in;

    always @(posedge clk)
        if (reset) q <= 32'd0;
        else       q <= q ^ a;
endmodule
