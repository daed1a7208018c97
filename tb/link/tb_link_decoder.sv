// ============================================================================
// tb_link_decoder.sv : 8b/10b decode table against the model
// ============================================================================

`timescale 1ns/1ns

module tb_link_decoder;

    logic        clock = 1'b0;
    logic [9:0]  code_a = '0;
    logic [9:0]  code_b = '0;
    logic [15:0] entry_a;
    logic [15:0] entry_b;

    link_decode_rom dut (
        .clock    (clock),
        .enable_a (1'b1),
        .code_a   (code_a),
        .entry_a  (entry_a),
        .enable_b (1'b1),
        .code_b   (code_b),
        .entry_b  (entry_b)
    );

    string       table_path;
    integer      table_file;
    integer      status;
    integer      failures = 0;
    integer      lines = 0;
    integer      code_in;
    integer      entry_in;
    logic [15:0] expected [0:1023];

    initial begin
        if (!$value$plusargs("table=%s", table_path)) begin
            $display("decoder tb: FAIL, +table is required");
            $finish;
        end
        table_file = $fopen(table_path, "r");
        if (table_file == 0) begin
            $display("decoder tb: FAIL, cannot open %s", table_path);
            $finish;
        end
        while (!$feof(table_file)) begin
            status = $fscanf(table_file, "%h %h\n", code_in, entry_in);
            if (status == 2 && code_in >= 0 && code_in < 1024) begin
                // marks of the comma prefix, K28.5 and K28.3 above the model's entry
                expected[code_in] = {code_in[9:4] == 6'b001111,
                                     entry_in[4] && entry_in[12:5] == 8'hBC,
                                     entry_in[4] && entry_in[12:5] == 8'h7C, entry_in[12:0]};
                lines = lines + 1;
            end
        end
        if (lines != 1024) begin
            $display("decoder tb: FAIL, %0d table lines", lines);
            $finish;
        end

        // port a reads upwards, port b downwards
        for (int code = 0; code < 1024; code++) begin
            code_a = 10'(code);
            code_b = 10'(1023 - code);
            #5 clock = 1'b1;
            #5 clock = 1'b0;
            if (entry_a !== expected[code] || entry_b !== expected[1023 - code]) begin
                failures = failures + 1;
                if (failures <= 10)
                    $display("decoder tb: code %03x gives %04x, expected %04x", code, entry_a,
                             expected[code]);
            end
        end
        $display("decoder tb: 1024 codes, %0d mismatches", failures);
        if (failures == 0)
            $display("decoder tb: PASS");
        else
            $display("decoder tb: FAIL");
        $finish;
    end

endmodule
