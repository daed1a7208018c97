// ============================================================================
// ram_registered.sv : block RAM with its output register
// ============================================================================

module ram_registered #(
    parameter int WIDTH      = 36,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic                  write_clock,
    input  logic                  write_enable,
    input  logic [DEPTH_LOG2-1:0] write_address,
    input  logic [WIDTH-1:0]      write_data,

    input  logic                  read_clock,
    input  logic                  read_enable,
    input  logic [DEPTH_LOG2-1:0] read_address,
    output logic [WIDTH-1:0]      read_data
);

    // Read data leave the output register two read clocks after the address.
    // The word read by read_enable is held in the array latch and copied to
    // the output register on every clock.

`ifdef SYNTHESIS

    // 512 x 36 pseudo dual port blocks, written on A and read on B
    localparam int BLOCKS = (WIDTH + 35) / 36;

    logic [8:0]           write_row, read_row;
    logic [36*BLOCKS-1:0] write_wide, read_wide;

    assign write_row  = 9'(write_address);
    assign read_row   = 9'(read_address);
    assign write_wide = (36*BLOCKS)'(write_data);
    assign read_data  = read_wide[WIDTH-1:0];

    initial
        if (DEPTH_LOG2 > 9)
            $error("ram_registered: at most 512 words");

    for (genvar b = 0; b < BLOCKS; b++) begin : blocks
        logic [35:0] block_write, block_read;

        assign block_write = write_wide[36*b +: 36];
        assign read_wide[36*b +: 36] = block_read;

        DP16KD #(
            .DATA_WIDTH_A       (36),
            .DATA_WIDTH_B       (36),
            .REGMODE_A          ("OUTREG"),
            .REGMODE_B          ("OUTREG"),
            .RESETMODE          ("ASYNC"),
            .ASYNC_RESET_RELEASE("ASYNC"),
            .CSDECODE_A         ("0b000"),
            .CSDECODE_B         ("0b000"),
            .CLKAMUX            ("CLKA"),
            .CLKBMUX            ("CLKB"),
            .GSR                ("DISABLED")
        ) ram (
            .CLKA (write_clock), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
            .CSA2 (1'b0), .CSA1(1'b0), .CSA0(1'b0),
            .ADA13(write_row[8]), .ADA12(write_row[7]), .ADA11(write_row[6]),
            .ADA10(write_row[5]), .ADA9(write_row[4]), .ADA8(write_row[3]),
            .ADA7 (write_row[2]), .ADA6(write_row[1]), .ADA5(write_row[0]),
            .ADA4 (1'b0), .ADA3(write_enable), .ADA2(write_enable),
            .ADA1 (write_enable), .ADA0(write_enable),
            .DIA17(block_write[17]), .DIA16(block_write[16]), .DIA15(block_write[15]), .DIA14(block_write[14]),
            .DIA13(block_write[13]), .DIA12(block_write[12]), .DIA11(block_write[11]), .DIA10(block_write[10]),
            .DIA9 (block_write[9]), .DIA8(block_write[8]), .DIA7(block_write[7]), .DIA6(block_write[6]), .DIA5(block_write[5]),
            .DIA4 (block_write[4]), .DIA3(block_write[3]), .DIA2(block_write[2]), .DIA1(block_write[1]), .DIA0(block_write[0]),
            .DIB17(block_write[35]), .DIB16(block_write[34]), .DIB15(block_write[33]), .DIB14(block_write[32]),
            .DIB13(block_write[31]), .DIB12(block_write[30]), .DIB11(block_write[29]), .DIB10(block_write[28]),
            .DIB9 (block_write[27]), .DIB8(block_write[26]), .DIB7(block_write[25]), .DIB6(block_write[24]),
            .DIB5 (block_write[23]), .DIB4(block_write[22]), .DIB3(block_write[21]), .DIB2(block_write[20]),
            .DIB1 (block_write[19]), .DIB0(block_write[18]),
            .CLKB (read_clock), .CEB(read_enable), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
            .CSB2 (1'b0), .CSB1(1'b0), .CSB0(1'b0),
            .ADB13(read_row[8]), .ADB12(read_row[7]), .ADB11(read_row[6]),
            .ADB10(read_row[5]), .ADB9(read_row[4]), .ADB8(read_row[3]),
            .ADB7 (read_row[2]), .ADB6(read_row[1]), .ADB5(read_row[0]),
            .ADB4 (1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
            .DOA17(block_read[17]), .DOA16(block_read[16]), .DOA15(block_read[15]), .DOA14(block_read[14]),
            .DOA13(block_read[13]), .DOA12(block_read[12]), .DOA11(block_read[11]), .DOA10(block_read[10]),
            .DOA9 (block_read[9]), .DOA8(block_read[8]), .DOA7(block_read[7]), .DOA6(block_read[6]), .DOA5(block_read[5]),
            .DOA4 (block_read[4]), .DOA3(block_read[3]), .DOA2(block_read[2]), .DOA1(block_read[1]), .DOA0(block_read[0]),
            .DOB17(block_read[35]), .DOB16(block_read[34]), .DOB15(block_read[33]), .DOB14(block_read[32]),
            .DOB13(block_read[31]), .DOB12(block_read[30]), .DOB11(block_read[29]), .DOB10(block_read[28]),
            .DOB9 (block_read[27]), .DOB8(block_read[26]), .DOB7(block_read[25]), .DOB6(block_read[24]),
            .DOB5 (block_read[23]), .DOB4(block_read[22]), .DOB3(block_read[21]), .DOB2(block_read[20]),
            .DOB1 (block_read[19]), .DOB0(block_read[18])
        );
    end

`else

    logic [WIDTH-1:0] contents [0:(1<<DEPTH_LOG2)-1];
    logic [WIDTH-1:0] latch;

    always_ff @(posedge write_clock)
        if (write_enable)
            contents[write_address] <= write_data;

    always_ff @(posedge read_clock) begin
        if (read_enable)
            latch <= contents[read_address];
        read_data <= latch;
    end

`endif

endmodule
