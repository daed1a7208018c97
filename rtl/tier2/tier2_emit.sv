// ============================================================================
// tier2_emit.sv : packet header bytes with stuffing, packed into words
// ============================================================================

// Bits move four at a time from the op into a short register, and a byte
// leaves it when it holds a whole one: 8 bits, or 7 and a 0 MSB after 0xFF.
// Every step is chosen in one cycle from registers and carried out in the
// next, so no decision path reaches the datapath in the same cycle.
module tier2_emit (
  input  logic        clk,
  input  logic        reset,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [31:0] op_literal,
  input  logic [5:0]  op_width,
  input  logic        op_first,
  input  logic        op_last,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic        done,
  output logic [15:0] header_bytes
);

  localparam logic [2:0] ACT_NONE   = 3'd0;
  localparam logic [2:0] ACT_LOAD   = 3'd1;
  localparam logic [2:0] ACT_BYTE   = 3'd2;
  localparam logic [2:0] ACT_FLUSH  = 3'd3;
  localparam logic [2:0] ACT_ZERO   = 3'd4;
  localparam logic [2:0] ACT_TAKE   = 3'd5;
  localparam logic [2:0] ACT_FINISH = 3'd6;

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------
  logic [31:0] source;
  logic [5:0]  source_bits;
  logic        closing;
  logic [11:0] pending;
  logic [3:0]  fill;
  logic        short_byte;
  logic        last_was_ff;
  logic [23:0] low_bytes;
  logic [1:0]  byte_count;
  logic        deciding;
  logic [2:0]  action;

  // ------------------------------------------------------------------
  // Choice of the next step
  // ------------------------------------------------------------------
  logic       have_byte;
  logic       byte_room;
  logic [2:0] choice;

  assign have_byte = fill[3] || (short_byte && fill[2:0] == 3'd7);
  assign byte_room = byte_count != 2'd3 || word_ready;

  always_comb begin
    choice = ACT_NONE;
    if (have_byte)
      choice = byte_room ? ACT_BYTE : ACT_NONE;
    else if (source_bits != 6'd0)
      choice = ACT_TAKE;
    else if (!closing)
      choice = op_valid ? ACT_LOAD : ACT_NONE;
    else if (fill != 4'd0)
      choice = byte_room ? ACT_FLUSH : ACT_NONE;
    else if (last_was_ff)
      choice = byte_room ? ACT_ZERO : ACT_NONE;
    else if (byte_count == 2'd0 || word_ready)
      choice = ACT_FINISH;
  end

  assign op_ready = !deciding && action == ACT_LOAD;

  // ------------------------------------------------------------------
  // Step
  // ------------------------------------------------------------------
  logic [7:0]  byte_value;
  logic [2:0]  take;
  logic        byte_push;
  logic        word_push;
  logic [31:0] word_new;

  assign byte_value = action == ACT_ZERO ? 8'h00 : short_byte ? {1'b0, pending[11:5]} :
                      pending[11:4];
  assign take       = source_bits[5:2] != 4'd0 ? 3'd4 : 3'(source_bits);
  assign byte_push  = !deciding &&
                      (action == ACT_BYTE || action == ACT_FLUSH || action == ACT_ZERO);

  always_ff @(posedge clk) begin
    if (reset) begin
      deciding    <= 1'b1;
      action      <= ACT_NONE;
      source_bits <= 6'd0;
      closing     <= 1'b0;
      fill        <= 4'd0;
      short_byte  <= 1'b0;
      last_was_ff <= 1'b0;
    end else begin
      deciding <= !deciding;
      if (deciding)
        action <= choice;
      else begin
        case (action)
          ACT_LOAD: begin
            source      <= op_literal;
            source_bits <= op_width;
            closing     <= op_last;
            if (op_first) begin
              pending     <= 12'h800;
              fill        <= 4'd1;
              short_byte  <= 1'b0;
              last_was_ff <= 1'b0;
            end
          end
          ACT_BYTE: begin
            pending     <= short_byte ? pending << 7 : pending << 8;
            fill        <= fill - (short_byte ? 4'd7 : 4'd8);
            short_byte  <= byte_value == 8'hFF;
            last_was_ff <= byte_value == 8'hFF;
          end
          ACT_FLUSH: begin
            pending     <= 12'd0;
            fill        <= 4'd0;
            last_was_ff <= 1'b0;
          end
          ACT_ZERO:
            last_was_ff <= 1'b0;
          ACT_TAKE: begin
            pending     <= pending | ({source[31:28], 8'd0} >> fill);
            fill        <= fill + 4'(take);
            source      <= source << 4;
            source_bits <= source_bits - 6'(take);
          end
          ACT_FINISH:
            closing <= 1'b0;
          default: ;
        endcase
      end
    end
  end

  // ------------------------------------------------------------------
  // Word assembly, byte k of a word in bits 8k+7:8k
  // ------------------------------------------------------------------
  // A word goes straight into the output register of the builder. A push is
  // chosen a clock ahead only while word_ready is high, and word_ready stays
  // high until the push, because no other source loads that register while
  // the header is written. Each byte goes to its own slot and the slots are
  // cleared by every push, so the last word of a header needs no shift.
  logic finishing;

  assign finishing = !deciding && action == ACT_FINISH;
  assign word_push = (byte_push && byte_count == 2'd3) || (finishing && byte_count != 2'd0);
  assign word_new  = {finishing ? 8'd0 : byte_value, low_bytes};

  assign word_valid = word_push;
  assign word_data  = word_new;

  always_ff @(posedge clk) begin
    done <= !reset && finishing;
    if (reset) begin
      byte_count   <= 2'd0;
      header_bytes <= 16'd0;
    end else begin
      if (op_valid && op_ready && op_first)
        header_bytes <= 16'd0;
      if (byte_push) begin
        header_bytes <= header_bytes + 16'd1;
        byte_count   <= byte_count + 2'd1;
      end else if (finishing) begin
        byte_count <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk)
    for (int k = 0; k < 3; k++)
      if (reset || word_push)
        low_bytes[8*k +: 8] <= 8'd0;
      else if (byte_push && byte_count == 2'(k))
        low_bytes[8*k +: 8] <= byte_value;

endmodule
