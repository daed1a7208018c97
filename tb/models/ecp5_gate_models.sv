// ============================================================================
// ecp5_gate_models.sv : block RAM and multiplier models for netlists
// ============================================================================

`timescale 1ps/1ps

// ----------------------------------------------------------------------------
// DP16KD block RAM
// ----------------------------------------------------------------------------
// Rows of 18 bits hold the contents in the order that Yosys gives INITVAL, so a
// 36-bit word is row 2n (port A half) and row 2n + 1 (port B half). With
// REGMODE OUTREG a port's read word passes a second register, loaded on its
// clock while OCE is high. In the 36-bit mode both halves are read on port B,
// so REGMODE_B and OCEB govern both.
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter CLKAMUX             = "CLKA",
    parameter CLKBMUX             = "CLKB",
    parameter GSR                 = "ENABLED",
    parameter INIT_DATA           = "STATIC",
    parameter [319:0] INITVAL_00 = 320'h0,
    parameter [319:0] INITVAL_01 = 320'h0,
    parameter [319:0] INITVAL_02 = 320'h0,
    parameter [319:0] INITVAL_03 = 320'h0,
    parameter [319:0] INITVAL_04 = 320'h0,
    parameter [319:0] INITVAL_05 = 320'h0,
    parameter [319:0] INITVAL_06 = 320'h0,
    parameter [319:0] INITVAL_07 = 320'h0,
    parameter [319:0] INITVAL_08 = 320'h0,
    parameter [319:0] INITVAL_09 = 320'h0,
    parameter [319:0] INITVAL_0A = 320'h0,
    parameter [319:0] INITVAL_0B = 320'h0,
    parameter [319:0] INITVAL_0C = 320'h0,
    parameter [319:0] INITVAL_0D = 320'h0,
    parameter [319:0] INITVAL_0E = 320'h0,
    parameter [319:0] INITVAL_0F = 320'h0,
    parameter [319:0] INITVAL_10 = 320'h0,
    parameter [319:0] INITVAL_11 = 320'h0,
    parameter [319:0] INITVAL_12 = 320'h0,
    parameter [319:0] INITVAL_13 = 320'h0,
    parameter [319:0] INITVAL_14 = 320'h0,
    parameter [319:0] INITVAL_15 = 320'h0,
    parameter [319:0] INITVAL_16 = 320'h0,
    parameter [319:0] INITVAL_17 = 320'h0,
    parameter [319:0] INITVAL_18 = 320'h0,
    parameter [319:0] INITVAL_19 = 320'h0,
    parameter [319:0] INITVAL_1A = 320'h0,
    parameter [319:0] INITVAL_1B = 320'h0,
    parameter [319:0] INITVAL_1C = 320'h0,
    parameter [319:0] INITVAL_1D = 320'h0,
    parameter [319:0] INITVAL_1E = 320'h0,
    parameter [319:0] INITVAL_1F = 320'h0,
    parameter [319:0] INITVAL_20 = 320'h0,
    parameter [319:0] INITVAL_21 = 320'h0,
    parameter [319:0] INITVAL_22 = 320'h0,
    parameter [319:0] INITVAL_23 = 320'h0,
    parameter [319:0] INITVAL_24 = 320'h0,
    parameter [319:0] INITVAL_25 = 320'h0,
    parameter [319:0] INITVAL_26 = 320'h0,
    parameter [319:0] INITVAL_27 = 320'h0,
    parameter [319:0] INITVAL_28 = 320'h0,
    parameter [319:0] INITVAL_29 = 320'h0,
    parameter [319:0] INITVAL_2A = 320'h0,
    parameter [319:0] INITVAL_2B = 320'h0,
    parameter [319:0] INITVAL_2C = 320'h0,
    parameter [319:0] INITVAL_2D = 320'h0,
    parameter [319:0] INITVAL_2E = 320'h0,
    parameter [319:0] INITVAL_2F = 320'h0,
    parameter [319:0] INITVAL_30 = 320'h0,
    parameter [319:0] INITVAL_31 = 320'h0,
    parameter [319:0] INITVAL_32 = 320'h0,
    parameter [319:0] INITVAL_33 = 320'h0,
    parameter [319:0] INITVAL_34 = 320'h0,
    parameter [319:0] INITVAL_35 = 320'h0,
    parameter [319:0] INITVAL_36 = 320'h0,
    parameter [319:0] INITVAL_37 = 320'h0,
    parameter [319:0] INITVAL_38 = 320'h0,
    parameter [319:0] INITVAL_39 = 320'h0,
    parameter [319:0] INITVAL_3A = 320'h0,
    parameter [319:0] INITVAL_3B = 320'h0,
    parameter [319:0] INITVAL_3C = 320'h0,
    parameter [319:0] INITVAL_3D = 320'h0,
    parameter [319:0] INITVAL_3E = 320'h0,
    parameter [319:0] INITVAL_3F = 320'h0,
    parameter WID                 = 0
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    localparam bit PSEUDO = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

    logic [17:0] rows [0:1023];
    logic [17:0] out_a   = '0;
    logic [17:0] out_b   = '0;
    logic [17:0] out_low = '0;

    wire [17:0] in_a      = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] in_b      = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [2:0]  select_a  = {CSA2, CSA1, CSA0};
    wire [2:0]  select_b  = {CSB2, CSB1, CSB0};

    localparam bit REGISTER_A = PSEUDO ? REGMODE_B == "OUTREG" : REGMODE_A == "OUTREG";
    localparam bit REGISTER_B = REGMODE_B == "OUTREG";

    logic [17:0] held_a   = '0;
    logic [17:0] held_b   = '0;
    logic [17:0] held_low = '0;

    wire [17:0] word_a = PSEUDO ? (REGISTER_A ? held_low : out_low) : (REGISTER_A ? held_a : out_a);
    wire [17:0] word_b = REGISTER_B ? held_b : out_b;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = word_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = word_b;

    // contents
    task automatic load(input logic [5:0] index, input logic [319:0] value);
        for (int i = 0; i < 16; i++)
            rows[index * 16 + i] = value[i * 20 +: 18];
    endtask

    initial begin
        if ((REGMODE_A != "NOREG" && REGMODE_A != "OUTREG") || (REGMODE_B != "NOREG" && REGMODE_B != "OUTREG"))
            $fatal(1, "DP16KD model: REGMODE must be NOREG or OUTREG");
        if (PSEUDO && REGMODE_A != REGMODE_B)
            $fatal(1, "DP16KD model: the 36-bit mode needs REGMODE_A equal to REGMODE_B");
        load(6'h00, INITVAL_00);
        load(6'h01, INITVAL_01);
        load(6'h02, INITVAL_02);
        load(6'h03, INITVAL_03);
        load(6'h04, INITVAL_04);
        load(6'h05, INITVAL_05);
        load(6'h06, INITVAL_06);
        load(6'h07, INITVAL_07);
        load(6'h08, INITVAL_08);
        load(6'h09, INITVAL_09);
        load(6'h0A, INITVAL_0A);
        load(6'h0B, INITVAL_0B);
        load(6'h0C, INITVAL_0C);
        load(6'h0D, INITVAL_0D);
        load(6'h0E, INITVAL_0E);
        load(6'h0F, INITVAL_0F);
        load(6'h10, INITVAL_10);
        load(6'h11, INITVAL_11);
        load(6'h12, INITVAL_12);
        load(6'h13, INITVAL_13);
        load(6'h14, INITVAL_14);
        load(6'h15, INITVAL_15);
        load(6'h16, INITVAL_16);
        load(6'h17, INITVAL_17);
        load(6'h18, INITVAL_18);
        load(6'h19, INITVAL_19);
        load(6'h1A, INITVAL_1A);
        load(6'h1B, INITVAL_1B);
        load(6'h1C, INITVAL_1C);
        load(6'h1D, INITVAL_1D);
        load(6'h1E, INITVAL_1E);
        load(6'h1F, INITVAL_1F);
        load(6'h20, INITVAL_20);
        load(6'h21, INITVAL_21);
        load(6'h22, INITVAL_22);
        load(6'h23, INITVAL_23);
        load(6'h24, INITVAL_24);
        load(6'h25, INITVAL_25);
        load(6'h26, INITVAL_26);
        load(6'h27, INITVAL_27);
        load(6'h28, INITVAL_28);
        load(6'h29, INITVAL_29);
        load(6'h2A, INITVAL_2A);
        load(6'h2B, INITVAL_2B);
        load(6'h2C, INITVAL_2C);
        load(6'h2D, INITVAL_2D);
        load(6'h2E, INITVAL_2E);
        load(6'h2F, INITVAL_2F);
        load(6'h30, INITVAL_30);
        load(6'h31, INITVAL_31);
        load(6'h32, INITVAL_32);
        load(6'h33, INITVAL_33);
        load(6'h34, INITVAL_34);
        load(6'h35, INITVAL_35);
        load(6'h36, INITVAL_36);
        load(6'h37, INITVAL_37);
        load(6'h38, INITVAL_38);
        load(6'h39, INITVAL_39);
        load(6'h3A, INITVAL_3A);
        load(6'h3B, INITVAL_3B);
        load(6'h3C, INITVAL_3C);
        load(6'h3D, INITVAL_3D);
        load(6'h3E, INITVAL_3E);
        load(6'h3F, INITVAL_3F);
    end

    function automatic logic [2:0] decode(input logic [39:0] text);
        return {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
    endfunction

    // bit position of a narrow word inside its row
    function automatic int offset(input int width, input logic [13:0] address);
        case (width)
            1:       return 9 * int'(address[3]) + int'(address[2:0]);
            2:       return 9 * int'(address[3]) + 2 * int'(address[2:1]);
            4:       return 9 * int'(address[3]) + 4 * int'(address[2]);
            9:       return 9 * int'(address[3]);
            default: return 0;
        endcase
    endfunction

    function automatic logic [17:0] read_word(input int width, input logic [13:0] address);
        logic [17:0] row;
        row = rows[address[13:4]];
        case (width)
            18:      return row;
            9:       return 18'(row[offset(9, address) +: 9]);
            4:       return 18'(row[offset(4, address) +: 4]);
            2:       return 18'(row[offset(2, address) +: 2]);
            default: return 18'(row[offset(1, address)]);
        endcase
    endfunction

    task automatic write_word(input int width, input logic [13:0] address, input logic [17:0] data);
        case (width)
            18: begin
                if (address[0]) rows[address[13:4]][8:0]  = data[8:0];
                if (address[1]) rows[address[13:4]][17:9] = data[17:9];
            end
            9:       rows[address[13:4]][offset(9, address) +: 9] = data[8:0];
            4:       rows[address[13:4]][offset(4, address) +: 4] = data[3:0];
            2:       rows[address[13:4]][offset(2, address) +: 2] = data[1:0];
            default: rows[address[13:4]][offset(1, address)]      = data[0];
        endcase
    endtask

    // port A, or the write side of the 36-bit mode
    wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
    wire reset_a = RESETMODE == "ASYNC" && RSTA;

    always @(posedge clock_a or posedge reset_a)
        if (reset_a)
            out_a <= '0;
        else if (CEA && select_a == decode(CSDECODE_A)) begin
            if (PSEUDO) begin
                if (ADA0) rows[{address_a[13:5], 1'b0}][8:0]  <= in_a[8:0];
                if (ADA1) rows[{address_a[13:5], 1'b0}][17:9] <= in_a[17:9];
                if (ADA2) rows[{address_a[13:5], 1'b1}][8:0]  <= in_b[8:0];
                if (ADA3) rows[{address_a[13:5], 1'b1}][17:9] <= in_b[17:9];
            end else if (RESETMODE == "SYNC" && RSTA)
                out_a <= '0;
            else if (WEA) begin
                if (WRITEMODE_A == "READBEFOREWRITE")
                    out_a <= read_word(DATA_WIDTH_A, address_a);
                write_word(DATA_WIDTH_A, address_a, in_a);
                if (WRITEMODE_A == "WRITETHROUGH")
                    out_a <= read_word(DATA_WIDTH_A, address_a);
            end else
                out_a <= read_word(DATA_WIDTH_A, address_a);
        end

    // port B, or the read side of the 36-bit mode
    wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
    wire reset_b = RESETMODE == "ASYNC" && RSTB;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            out_b   <= '0;
            out_low <= '0;
        end else if (CEB && select_b == decode(CSDECODE_B)) begin
            if (RESETMODE == "SYNC" && RSTB) begin
                out_b   <= '0;
                out_low <= '0;
            end else if (PSEUDO) begin
                out_low <= rows[{address_b[13:5], 1'b0}];
                out_b   <= rows[{address_b[13:5], 1'b1}];
            end else if (WEB) begin
                if (WRITEMODE_B == "READBEFOREWRITE")
                    out_b <= read_word(DATA_WIDTH_B, address_b);
                write_word(DATA_WIDTH_B, address_b, in_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    out_b <= read_word(DATA_WIDTH_B, address_b);
            end else
                out_b <= read_word(DATA_WIDTH_B, address_b);
        end

    // output registers
    always @(posedge clock_a or posedge reset_a)
        if (reset_a)
            held_a <= '0;
        else if (RESETMODE == "SYNC" && RSTA)
            held_a <= '0;
        else if (OCEA)
            held_a <= out_a;

    always @(posedge clock_b or posedge reset_b)
        if (reset_b) begin
            held_b   <= '0;
            held_low <= '0;
        end else if (RESETMODE == "SYNC" && RSTB) begin
            held_b   <= '0;
            held_low <= '0;
        end else if (OCEB) begin
            held_b   <= out_b;
            held_low <= out_low;
        end

endmodule

// ----------------------------------------------------------------------------
// MULT18X18D multiplier, combinational use only
// ----------------------------------------------------------------------------
module MULT18X18D #(
    parameter REG_INPUTA_CLK   = "NONE",
    parameter REG_INPUTA_CE    = "CE0",
    parameter REG_INPUTA_RST   = "RST0",
    parameter REG_INPUTB_CLK   = "NONE",
    parameter REG_INPUTB_CE    = "CE0",
    parameter REG_INPUTB_RST   = "RST0",
    parameter REG_INPUTC_CLK   = "NONE",
    parameter REG_INPUTC_CE    = "CE0",
    parameter REG_INPUTC_RST   = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE  = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK   = "NONE",
    parameter REG_OUTPUT_CE    = "CE0",
    parameter REG_OUTPUT_RST   = "RST0",
    parameter CLK0_DIV         = "ENABLED",
    parameter CLK1_DIV         = "ENABLED",
    parameter CLK2_DIV         = "ENABLED",
    parameter CLK3_DIV         = "ENABLED",
    parameter HIGHSPEED_CLK    = "NONE",
    parameter GSR              = "ENABLED",
    parameter CAS_MATCH_REG    = "FALSE",
    parameter SOURCEB_MODE     = "B_SHIFT",
    parameter MULT_BYPASS      = "DISABLED",
    parameter RESETMODE        = "SYNC"
) (
    input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  CLK3, CLK2, CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0,
    input  SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output SIGNEDP
);

    // registers on CLK0, CE0 and RST0 only
    localparam bit REGISTER_A      = REG_INPUTA_CLK == "CLK0";
    localparam bit REGISTER_B      = REG_INPUTB_CLK == "CLK0";
    localparam bit REGISTER_OUTPUT = REG_OUTPUT_CLK == "CLK0";

    initial begin
        if ((REG_INPUTA_CLK != "NONE" && !REGISTER_A) || (REG_INPUTB_CLK != "NONE" && !REGISTER_B)
                || (REG_OUTPUT_CLK != "NONE" && !REGISTER_OUTPUT)
                || REG_INPUTC_CLK != "NONE" || REG_PIPELINE_CLK != "NONE")
            $fatal(1, "MULT18X18D model: only A, B and output registers on CLK0 are modelled");
        if ((REGISTER_A && (REG_INPUTA_CE != "CE0" || REG_INPUTA_RST != "RST0"))
                || (REGISTER_B && (REG_INPUTB_CE != "CE0" || REG_INPUTB_RST != "RST0"))
                || (REGISTER_OUTPUT && (REG_OUTPUT_CE != "CE0" || REG_OUTPUT_RST != "RST0")))
            $fatal(1, "MULT18X18D model: registers must use CE0 and RST0");
    end

    wire [17:0] a_pin = SOURCEA ? {SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0} : {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_pin = SOURCEB ? {SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0} : {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    reg  [17:0] a_held, b_held;
    reg  [35:0] product_held;

    wire [17:0] a = REGISTER_A ? a_held : a_pin;
    wire [17:0] b = REGISTER_B ? b_held : b_pin;
    wire [17:0] c = {C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0};

    wire [35:0] wide_a       = SIGNEDA ? {{18{a[17]}}, a} : {18'd0, a};
    wire [35:0] wide_b       = SIGNEDB ? {{18{b[17]}}, b} : {18'd0, b};
    wire [35:0] product_comb = wide_a * wide_b;
    wire [35:0] product      = REGISTER_OUTPUT ? product_held : product_comb;

    always @(posedge CLK0)
        if (RST0) begin
            a_held       <= 18'd0;
            b_held       <= 18'd0;
            product_held <= 36'd0;
        end else if (CE0) begin
            a_held       <= a_pin;
            b_held       <= b_pin;
            product_held <= product_comb;
        end

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;
    assign SIGNEDP = SIGNEDA || SIGNEDB;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;
    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = c;

endmodule

// ----------------------------------------------------------------------------
// tristate buffer left by synthesis on the open-drain output
// ----------------------------------------------------------------------------
module \$_TBUF_ (
    input  A,
    input  E,
    output Y
);

    assign Y = E ? A : 1'bz;

endmodule

// ----------------------------------------------------------------------------
// I/O buffer
// ----------------------------------------------------------------------------
// The installed model compares T with z, which the Verilator build rejects, so
// this one takes T as a plain enable.
module TRELLIS_IO #(
    parameter DIR = "INPUT"
) (
    inout  B,
    input  I,
    input  T,
    output O
);

    if (DIR == "INPUT") begin : input_buffer
        assign B = 1'bz;
        assign O = B;
    end else if (DIR == "OUTPUT") begin : output_buffer
        assign B = T ? 1'bz : I;
        assign O = 1'b0;
    end else begin : bidirectional_buffer
        assign B = T ? 1'bz : I;
        assign O = B;
    end

endmodule
