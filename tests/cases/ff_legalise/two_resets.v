// ============================================================================
// two_resets.v : three flip-flops, two of them on synchronous resets of their own
// ============================================================================
module two_resets (
    input  wire clk,
    input  wire r1,
    input  wire r2,
    input  wire a,
    input  wire b,
    input  wire c,
    output wire q1,
    output wire q2,
    output wire q3
);
    reg x, y, z;
    always @(posedge clk) if (r1) x <= 1'b0; else x <= a;
    always @(posedge clk) if (r2) y <= 1'b0; else y <= b;
    always @(posedge clk) z <= c;
    assign q1 = x;
    assign q2 = y;
    assign q3 = z;
endmodule
