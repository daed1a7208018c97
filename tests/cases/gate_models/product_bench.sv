// ============================================================================
// product_bench.sv : registered multiplier netlist against its RTL
// ============================================================================

module product_bench;

    logic        clock = 1'b0;
    logic [17:0] a;
    logic [15:0] b;
    wire  [33:0] product [2];

    gate_dsp_product netlist (.clk(clock), .a(a), .b(b), .p(product[0]));
    dsp_product      source  (.clk(clock), .a(a), .b(b), .p(product[1]));

    always #5 clock = !clock;

    int checks = 0;
    int errors = 0;

    initial begin
        a = 18'd0;
        b = 16'd0;
        repeat (4) @(posedge clock);
        for (int i = 0; i < 20000; i++) begin
            @(negedge clock);
            if (i >= 3) begin
                checks++;
                if (product[0] !== product[1]) begin
                    errors++;
                    if (errors <= 4)
                        $display("product %0d: netlist %h, source %h", i, product[0], product[1]);
                end
            end
            a = 18'($urandom);
            b = 16'($urandom);
            if (i % 97 == 0) a = 18'h3ffff;
            if (i % 89 == 0) b = 16'hffff;
        end
        $display("checks %0d errors %0d", checks, errors);
        $finish;
    end

endmodule
