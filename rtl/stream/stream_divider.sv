// ============================================================================
// stream_divider.sv : serial floor(size * span / remaining)
// ============================================================================

module stream_divider #(
    parameter int SIZE_BITS   = 11,
    parameter int SPAN_BITS   = 22,
    parameter int DIVIDE_BITS = 22
) (
    input  logic                   clock,
    input  logic                   reset,
    input  logic                   start,
    input  logic [SIZE_BITS-1:0]   size,
    input  logic [SPAN_BITS-1:0]   span,
    input  logic [DIVIDE_BITS-1:0] divisor,
    output logic                   busy,
    output logic                   done,
    output logic [SPAN_BITS-1:0]   quotient
);

    localparam int PRODUCT_BITS = SIZE_BITS + SPAN_BITS;
    localparam int COUNT_BITS   = $clog2(PRODUCT_BITS + 1);

    typedef enum logic [1:0] { D_IDLE, D_MULTIPLY, D_DIVIDE, D_CLAMP } divider_t;

    divider_t                state;
    logic [COUNT_BITS-1:0]   count;
    logic [SIZE_BITS-1:0]    multiplier;
    logic [PRODUCT_BITS-1:0] product;
    logic [DIVIDE_BITS-1:0]  partial;
    logic [DIVIDE_BITS-1:0]  denominator;
    logic [SPAN_BITS-1:0]    limit;
    logic [DIVIDE_BITS:0]    shifted;
    logic [DIVIDE_BITS+1:0]  difference;

    assign busy       = state != D_IDLE;

    // The product takes multiplier blocks with their input and output
    // registers, the span split at bit 18 when it is wider, so it follows its
    // operands two clocks later and is settled through the multiply phase.
    logic [PRODUCT_BITS-1:0] full_product;

    if (SPAN_BITS <= 18) begin : one_block
        stream_multiplier #(.A_BITS(SIZE_BITS), .B_BITS(SPAN_BITS)) part (
            .clock  (clock),
            .a      (multiplier),
            .b      (limit),
            .product(full_product)
        );
    end else begin : two_blocks
        logic [SIZE_BITS+17:0]    low_product;
        logic [PRODUCT_BITS-19:0] high_product;

        stream_multiplier #(.A_BITS(SIZE_BITS), .B_BITS(18)) low_part (
            .clock  (clock),
            .a      (multiplier),
            .b      (limit[17:0]),
            .product(low_product)
        );

        stream_multiplier #(.A_BITS(SIZE_BITS), .B_BITS(SPAN_BITS - 18)) high_part (
            .clock  (clock),
            .a      (multiplier),
            .b      (limit[SPAN_BITS-1:18]),
            .product(high_product)
        );

        assign full_product = PRODUCT_BITS'(low_product) + {high_product, 18'd0};
    end

    assign shifted    = {partial, product[PRODUCT_BITS-1]};
    assign difference = {1'b0, shifted} - {2'b00, denominator};

    always_ff @(posedge clock or posedge reset)
        if (reset) begin
            state       <= D_IDLE;
            count       <= '0;
            multiplier  <= '0;
            product     <= '0;
            partial     <= '0;
            denominator <= '0;
            limit       <= '0;
            done        <= 1'b0;
            quotient    <= '0;
        end else begin
            done <= 1'b0;
            case (state)
                D_IDLE:
                    if (start) begin
                        multiplier  <= size;
                        denominator <= divisor;
                        limit       <= span;
                        count       <= COUNT_BITS'((SIZE_BITS + 1) / 2);
                        state       <= D_MULTIPLY;
                    end
                D_MULTIPLY: begin
                    // The phase keeps its six cycles, so the release times are unchanged.
                    product <= full_product;
                    count   <= count - 1'b1;
                    if (count == COUNT_BITS'(1)) begin
                        partial <= '0;
                        count   <= COUNT_BITS'(PRODUCT_BITS);
                        state   <= D_DIVIDE;
                    end
                end
                D_DIVIDE: begin
                    // restoring division, quotient bits enter the product's low end
                    partial <= difference[DIVIDE_BITS+1] ? shifted[DIVIDE_BITS-1:0] : difference[DIVIDE_BITS-1:0];
                    product <= {product[PRODUCT_BITS-2:0], !difference[DIVIDE_BITS+1]};
                    count   <= count - 1'b1;
                    if (count == COUNT_BITS'(1))
                        state <= D_CLAMP;
                end
                default: begin
                    // A zero divisor or a quotient past the span releases at the pacing end.
                    quotient <= (denominator == '0 || product[PRODUCT_BITS-1:SPAN_BITS] != '0 ||
                                 product[SPAN_BITS-1:0] > limit) ? limit : product[SPAN_BITS-1:0];
                    done     <= 1'b1;
                    state    <= D_IDLE;
                end
            endcase
        end

endmodule

// ============================================================================
// Registered product in one MULT18X18D
// ============================================================================

module stream_multiplier #(
    parameter int A_BITS = 11,
    parameter int B_BITS = 18
) (
    input  logic                     clock,
    input  logic [A_BITS-1:0]        a,
    input  logic [B_BITS-1:0]        b,
    output logic [A_BITS+B_BITS-1:0] product
);

`ifdef SYNTHESIS

    // The MULT18X18D blackbox is declared with the hull builder's compare unit.
    logic [17:0] a_wide, b_wide;
    logic [35:0] p_wide;

    assign a_wide  = 18'(a);
    assign b_wide  = 18'(b);
    assign product = p_wide[A_BITS+B_BITS-1:0];

    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"),
        .REG_INPUTB_CLK("CLK0"),
        .REG_OUTPUT_CLK("CLK0"),
        .GSR           ("DISABLED"),
        .RESETMODE     ("SYNC")
    ) block (
        .A17(a_wide[17]), .A16(a_wide[16]), .A15(a_wide[15]), .A14(a_wide[14]), .A13(a_wide[13]),
        .A12(a_wide[12]), .A11(a_wide[11]), .A10(a_wide[10]), .A9(a_wide[9]), .A8(a_wide[8]),
        .A7(a_wide[7]), .A6(a_wide[6]), .A5(a_wide[5]), .A4(a_wide[4]), .A3(a_wide[3]),
        .A2(a_wide[2]), .A1(a_wide[1]), .A0(a_wide[0]),
        .B17(b_wide[17]), .B16(b_wide[16]), .B15(b_wide[15]), .B14(b_wide[14]), .B13(b_wide[13]),
        .B12(b_wide[12]), .B11(b_wide[11]), .B10(b_wide[10]), .B9(b_wide[9]), .B8(b_wide[8]),
        .B7(b_wide[7]), .B6(b_wide[6]), .B5(b_wide[5]), .B4(b_wide[4]), .B3(b_wide[3]),
        .B2(b_wide[2]), .B1(b_wide[1]), .B0(b_wide[0]),
        .SIGNEDA(1'b0), .SIGNEDB(1'b0), .SOURCEA(1'b0), .SOURCEB(1'b0),
        .CLK0(clock), .CE0(1'b1), .RST0(1'b0),
        .P35(p_wide[35]), .P34(p_wide[34]), .P33(p_wide[33]), .P32(p_wide[32]), .P31(p_wide[31]),
        .P30(p_wide[30]), .P29(p_wide[29]), .P28(p_wide[28]), .P27(p_wide[27]), .P26(p_wide[26]),
        .P25(p_wide[25]), .P24(p_wide[24]), .P23(p_wide[23]), .P22(p_wide[22]), .P21(p_wide[21]),
        .P20(p_wide[20]), .P19(p_wide[19]), .P18(p_wide[18]), .P17(p_wide[17]), .P16(p_wide[16]),
        .P15(p_wide[15]), .P14(p_wide[14]), .P13(p_wide[13]), .P12(p_wide[12]), .P11(p_wide[11]),
        .P10(p_wide[10]), .P9(p_wide[9]), .P8(p_wide[8]), .P7(p_wide[7]), .P6(p_wide[6]),
        .P5(p_wide[5]), .P4(p_wide[4]), .P3(p_wide[3]), .P2(p_wide[2]), .P1(p_wide[1]), .P0(p_wide[0])
    );

`else

    logic [A_BITS-1:0] a_held;
    logic [B_BITS-1:0] b_held;

    always_ff @(posedge clock) begin
        a_held  <= a;
        b_held  <= b;
        product <= (A_BITS+B_BITS)'(a_held) * (A_BITS+B_BITS)'(b_held);
    end

`endif

endmodule
