// ============================================================================
// link_lane.sv : lane gearbox, comma alignment, decode and lock
// ============================================================================

module link_lane (
    input  logic        clock,
    input  logic        reset,
    input  logic        rise,            // IDDRX1F Q0, the earlier bit
    input  logic        fall,            // IDDRX1F Q1
    output logic        symbol_valid,
    output logic [11:0] symbol,          // {alignment, code error, disparity error, control, value}
    output logic        locked,
    output logic        decode_enable,   // decode table port
    output logic [9:0]  decode_code,
    input  logic [15:0] decode_entry
);

    // gearbox
    logic [10:0] history;
    logic [9:0]  window_even;
    logic [9:0]  window_odd;
    assign window_even = history[9:0];
    assign window_odd  = history[10:1];

    function automatic logic is_comma(input logic [6:0] bits);
        is_comma = (bits == 7'b0011111) || (bits == 7'b1100000);
    endfunction

    logic       comma_even;
    logic       comma_odd;
    assign comma_even = is_comma(window_even[9:3]);
    assign comma_odd  = is_comma(window_odd[9:3]);

    // symbol boundary
    logic       framed;
    logic       offset;
    logic [2:0] phase;
    logic       boundary;
    logic       realign;
    logic       evaluate;

    assign boundary = framed && (phase == 3'd0);
    assign realign  = (comma_even || comma_odd) && !(boundary && (comma_odd == offset));
    assign evaluate = boundary || realign;

    // The table entry is registered once more after the EBR, whose output
    // is slow, so the symbol is decoded two cycles after its boundary.
    logic        table_valid;
    logic        table_realign;
    logic        decode_valid;
    logic        decode_realign;
    logic [15:0] entry;

    assign decode_enable = evaluate;
    assign decode_code   = (realign ? comma_odd : offset) ? window_odd : window_even;

    // decode
    logic       comma_minus;
    logic       idle_code;
    logic       align_code;
    logic       disparity;
    logic       disparity_in;
    logic [7:0] value;
    logic       control;
    logic       valid_minus;
    logic       valid_plus;
    logic       code_error;
    logic       disparity_error;
    logic       disparity_next;

    assign comma_minus     = entry[15];
    assign idle_code       = entry[14];
    assign align_code      = entry[13];
    assign value           = entry[12:5];
    assign control         = entry[4];
    assign valid_minus     = entry[3];
    assign valid_plus      = entry[2];
    assign disparity_in    = decode_realign ? !comma_minus : disparity;
    assign code_error      = !valid_minus && !valid_plus;
    assign disparity_error = disparity_in ? (!valid_plus && valid_minus) : (!valid_minus && valid_plus);
    assign disparity_next  = disparity_in ? entry[0] : entry[1];

    // lock
    logic       invalid;
    logic       idle;
    logic [1:0] acquired;
    logic [1:0] errors;
    logic [3:0] good;
    logic       locked_next;

    assign invalid = code_error || disparity_error;
    assign idle    = idle_code && !invalid;

    always_comb begin
        locked_next = locked;
        if (decode_realign)
            locked_next = 1'b0;
        else if (decode_valid) begin
            if (!locked)
                locked_next = idle && (acquired == 2'd3);
            else
                locked_next = !(invalid && (errors == 2'd3));
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            history        <= '0;
            framed         <= 1'b0;
            offset         <= 1'b0;
            phase          <= 3'd0;
            table_valid       <= 1'b0;
            table_realign     <= 1'b0;
            decode_valid      <= 1'b0;
            decode_realign    <= 1'b0;
            entry             <= '0;
            disparity      <= 1'b0;
            acquired       <= 2'd0;
            errors         <= 2'd0;
            good           <= 4'd0;
            locked         <= 1'b0;
            symbol_valid   <= 1'b0;
            symbol         <= '0;
        end else begin
            history <= {history[8:0], rise, fall};

            // boundary
            if (evaluate)
                phase <= 3'd1;
            else
                phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
            if (realign) begin
                framed <= 1'b1;
                offset <= comma_odd;
            end
            table_valid       <= evaluate;
            table_realign     <= realign;
            decode_valid      <= table_valid;
            decode_realign    <= table_realign;
            entry             <= decode_entry;

            // lock
            if (decode_realign) begin
                acquired <= 2'd1;
                errors   <= 2'd0;
                good     <= 4'd0;
            end else if (decode_valid) begin
                if (!locked) begin
                    if (invalid)
                        acquired <= 2'd0;
                    else if (idle && acquired != 2'd3)
                        acquired <= acquired + 2'd1;
                    errors <= 2'd0;
                    good   <= 4'd0;
                end else if (invalid) begin
                    good <= 4'd0;
                    if (errors == 2'd3)
                        acquired <= 2'd0;
                    errors <= errors + 2'd1;
                end else begin
                    good <= good + 4'd1;
                    if (good == 4'd15)
                        errors <= 2'd0;
                end
            end

            if (decode_valid)
                disparity <= disparity_next;

            locked       <= locked_next;
            symbol_valid <= decode_valid && locked_next;
            if (decode_valid)
                symbol <= {align_code && !invalid, code_error, disparity_error, control, value};
        end
    end

endmodule
