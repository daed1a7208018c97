// ============================================================================
// ecp5_blackboxes.sv : ECP5 primitive interfaces for synthesis
// ============================================================================

(* blackbox *)
module EHXPLLL #(
    parameter int    CLKI_DIV      = 1,
    parameter int    CLKFB_DIV     = 1,
    parameter int    CLKOP_DIV     = 8,
    parameter int    CLKOS_DIV     = 8,
    parameter int    CLKOS2_DIV    = 8,
    parameter int    CLKOS3_DIV    = 8,
    parameter string CLKOP_ENABLE  = "ENABLED",
    parameter string CLKOS_ENABLE  = "DISABLED",
    parameter string CLKOS2_ENABLE = "DISABLED",
    parameter string CLKOS3_ENABLE = "DISABLED",
    parameter int    CLKOP_CPHASE  = 0,
    parameter int    CLKOS_CPHASE  = 0,
    parameter int    CLKOS2_CPHASE = 0,
    parameter int    CLKOS3_CPHASE = 0,
    parameter int    CLKOP_FPHASE  = 0,
    parameter int    CLKOS_FPHASE  = 0,
    parameter int    CLKOS2_FPHASE = 0,
    parameter int    CLKOS3_FPHASE = 0,
    parameter string FEEDBK_PATH   = "CLKOP"
) (
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module IDDRX1F (input D, input SCLK, input RST, output Q0, output Q1);
endmodule

(* blackbox *)
module ODDRX1F (input SCLK, input RST, input D0, input D1, output Q);
endmodule

(* blackbox *)
module IFS1P3BX (input D, input SP, input SCLK, input PD, output Q);
endmodule

(* blackbox *)
module OFS1P3BX (input D, input SP, input SCLK, input PD, output Q);
endmodule

(* blackbox *)
module BB (input I, input T, output O, inout B);
endmodule

(* blackbox *)
module DP16KD #(
    parameter int    DATA_WIDTH_A        = 18,
    parameter int    DATA_WIDTH_B        = 18,
    parameter string REGMODE_A           = "NOREG",
    parameter string REGMODE_B           = "NOREG",
    parameter string RESETMODE           = "SYNC",
    parameter string ASYNC_RESET_RELEASE = "SYNC",
    parameter string CSDECODE_A          = "0b000",
    parameter string CSDECODE_B          = "0b000",
    parameter string WRITEMODE_A         = "NORMAL",
    parameter string WRITEMODE_B         = "NORMAL",
    parameter string CLKAMUX             = "CLKA",
    parameter string CLKBMUX             = "CLKB",
    parameter string GSR                 = "ENABLED"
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
endmodule
