// ============================================================================
// pool_lane.sv : one lane of the hull pool, dual-port EBR
// ============================================================================

// Port A writes, and reads while nothing is written. Port B only reads. Four
// 2048 x 9 blocks make a lane of 2,048 entries with both ports 36 bits wide. A
// read word leaves the block's output register two clocks after its address,
// because an EBR output without that register arrives 5.1 ns after the clock
// on grade 7. Synthesis does not infer the output register, so the blocks are
// instantiated.
module pool_lane #(
  parameter int ADDRESS_BITS = 11
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDRESS_BITS-1:0] address_a,
  input  logic [35:0]             write_data,
  output logic [35:0]             read_data_a,
  input  logic [ADDRESS_BITS-1:0] address_b,
  output logic [35:0]             read_data_b
);

`ifdef SYNTHESIS

  logic [10:0] row_a, row_b;

  assign row_a = 11'(address_a);
  assign row_b = 11'(address_b);

  initial
    if (ADDRESS_BITS > 11)
      $error("pool_lane: at most 2,048 entries a lane");

  for (genvar part = 0; part < 4; part++) begin : blocks
    logic [8:0] data_in, data_a, data_out;

    assign data_in = write_data[9*part +: 9];
    assign read_data_a[9*part +: 9] = data_a;
    assign read_data_b[9*part +: 9] = data_out;

    DP16KD #(
      .DATA_WIDTH_A(9),
      .DATA_WIDTH_B(9),
      .REGMODE_A   ("OUTREG"),
      .REGMODE_B   ("OUTREG"),
      .RESETMODE   ("SYNC"),
      .WRITEMODE_A ("NORMAL"),
      .WRITEMODE_B ("NORMAL"),
      .CSDECODE_A  ("0b000"),
      .CSDECODE_B  ("0b000"),
      .GSR         ("DISABLED")
    ) ram (
      .CLKA (clk), .CEA(1'b1), .OCEA(1'b1), .WEA(write), .RSTA(1'b0),
      .CSA2 (1'b0), .CSA1(1'b0), .CSA0(1'b0),
      .ADA13(row_a[10]), .ADA12(row_a[9]), .ADA11(row_a[8]), .ADA10(row_a[7]),
      .ADA9 (row_a[6]), .ADA8(row_a[5]), .ADA7(row_a[4]), .ADA6(row_a[3]),
      .ADA5 (row_a[2]), .ADA4(row_a[1]), .ADA3(row_a[0]),
      .ADA2 (1'b0), .ADA1(1'b0), .ADA0(1'b0),
      .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0),
      .DIA12(1'b0), .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0),
      .DIA8 (data_in[8]), .DIA7(data_in[7]), .DIA6(data_in[6]), .DIA5(data_in[5]),
      .DIA4 (data_in[4]), .DIA3(data_in[3]), .DIA2(data_in[2]), .DIA1(data_in[1]),
      .DIA0 (data_in[0]),
      .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(),
      .DOA9 (), .DOA8(data_a[8]), .DOA7(data_a[7]), .DOA6(data_a[6]),
      .DOA5 (data_a[5]), .DOA4(data_a[4]), .DOA3(data_a[3]), .DOA2(data_a[2]),
      .DOA1 (data_a[1]), .DOA0(data_a[0]),
      .CLKB (clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
      .CSB2 (1'b0), .CSB1(1'b0), .CSB0(1'b0),
      .ADB13(row_b[10]), .ADB12(row_b[9]), .ADB11(row_b[8]), .ADB10(row_b[7]),
      .ADB9 (row_b[6]), .ADB8(row_b[5]), .ADB7(row_b[4]), .ADB6(row_b[3]),
      .ADB5 (row_b[2]), .ADB4(row_b[1]), .ADB3(row_b[0]),
      .ADB2 (1'b0), .ADB1(1'b0), .ADB0(1'b0),
      .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0),
      .DIB12(1'b0), .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0),
      .DIB8 (1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0), .DIB4(1'b0),
      .DIB3 (1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
      .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(),
      .DOB9 (), .DOB8(data_out[8]), .DOB7(data_out[7]), .DOB6(data_out[6]),
      .DOB5 (data_out[5]), .DOB4(data_out[4]), .DOB3(data_out[3]), .DOB2(data_out[2]),
      .DOB1 (data_out[1]), .DOB0(data_out[0])
    );
  end

`else

  logic [35:0] words [0:(1 << ADDRESS_BITS)-1];
  logic [35:0] latch, latch_a;

  always_ff @(posedge clk)
    if (write)
      words[address_a] <= write_data;

  always_ff @(posedge clk) begin
    latch       <= words[address_b];
    read_data_b <= latch;
    latch_a     <= words[address_a];
    read_data_a <= latch_a;
  end

`endif

endmodule
