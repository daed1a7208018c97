// ============================================================================
// tier2_count.sv : packet header byte count with bit stuffing
// ============================================================================

// An op is a bit string of up to 32 bits, first bit in bit 31, zero past its
// width, taken straight from a register of the op source. The stuffing state
// between ops is the fill of the current output byte (phase, counting a
// stuffed bit) and whether its bits so far are all ones. For every one of the
// 16 entry states the number of 0xFF bytes in the op and whether its last
// partial byte is all ones are tabulated ahead, so the loop through the state
// register is a 16-way select and a 3-bit add.
module tier2_count (
  input  logic        clk,
  input  logic        reset,

  input  logic        op_valid,
  input  logic [31:0] op_literal,
  input  logic [5:0]  op_width,
  input  logic        op_last,
  input  logic        op_nonempty,
  input  logic        op_final,

  output logic        packet_valid,
  output logic [15:0] packet_bytes,
  output logic        packet_final
);

  // ------------------------------------------------------------------
  // Stage 1, the op as it comes from its register
  // ------------------------------------------------------------------
  logic        valid1;
  logic [31:0] literal1;
  logic [5:0]  width1;
  logic        last1, nonempty1, final1;

  assign valid1    = op_valid;
  assign literal1  = op_literal;
  assign width1    = op_width;
  assign last1     = op_last;
  assign nonempty1 = op_nonempty;
  assign final1    = op_final;

  // ------------------------------------------------------------------
  // Stage 2 runs of ones
  // ------------------------------------------------------------------
  // bit q of the op is literal1[31-q]; the vectors run past the op so that
  // every index below is in range
  logic [8:1]  prefix;
  logic [40:0] suffix;
  logic [40:0] fits8;
  logic [40:0] fits15;
  logic        leading;
  logic [39:0] beyond;
  logic [55:0] reach;

  // reach[i]: the op has at least i bits, as two levels of logic from the
  // eights and the ones of the width, because this decode starts the
  // longest paths of the stage
  logic [7:0] eights_above, eights_equal;
  (* keep *) logic [7:0] ones_reach;

  assign eights_above = ~(8'hFF << width1[5:3]);
  assign eights_equal = 8'd1 << width1[5:3];
  assign ones_reach   = ~(8'hFE << width1[2:0]);

  always_comb
    for (int i = 0; i < 56; i++)
      reach[i] = eights_above[i >> 3] || (eights_equal[i >> 3] && ones_reach[i & 7]);

  always_comb begin
    leading = 1'b1;
    for (int e = 1; e <= 8; e++) begin
      leading   = leading && literal1[32-e];
      prefix[e] = leading;
    end
    // bits q..q+7 all ones, bits past the width counting as ones, so that
    // one vector gives both the 0xFF test of a full byte and the all-ones
    // test of the last partial byte
    beyond = '1;
    for (int q = 0; q < 32; q++)
      beyond[q] = literal1[31-q] || !reach[q+1];
    suffix = '1;
    for (int q = 0; q < 32; q++)
      suffix[q] = &beyond[q +: 8];
    // ops never pass 32 bits, so the fits are held at 0 beyond bit 32 to
    // let the runs lose their unreachable terms
    for (int q = 0; q <= 40; q++) begin
      fits8[q]  = q + 8 <= 32 && reach[q+8];
      fits15[q] = q + 15 <= 32 && reach[q+15];
    end
  end

  logic        valid2;
  logic [8:1]  prefix2;
  logic [40:0] suffix2;
  logic [40:0] fits8_2;
  logic [40:0] fits15_2;
  logic [5:0]  width2;
  logic        last2, nonempty2, final2;

  always_ff @(posedge clk) begin
    valid2    <= valid1 && !reset;
    prefix2   <= prefix;
    suffix2   <= suffix;
    fits8_2   <= fits8;
    fits15_2  <= fits15;
    width2    <= width1;
    last2     <= last1;
    nonempty2 <= nonempty1;
    final2    <= final1;
  end

  // ------------------------------------------------------------------
  // Stage 3 runs of 0xFF bytes
  // ------------------------------------------------------------------
  // run_count[q], run_ones[q]: 0xFF bytes from a full-size byte starting at
  // q to the end of the op, and whether the last partial byte is all ones
  logic [1:0] run_count [1:55];
  logic       run_ones  [1:55];

  always_comb begin
    for (int q = 55; q > 32; q--) begin
      run_count[q] = 2'd0;
      run_ones[q]  = 1'b1;
    end
    for (int q = 32; q >= 1; q--) begin
      if (!fits8_2[q]) begin
        run_count[q] = 2'd0;
        run_ones[q]  = suffix2[q];
      end else if (suffix2[q]) begin
        run_count[q] = fits15_2[q] ? run_count[q+15] + 2'd1 : 2'd1;
        run_ones[q]  = fits15_2[q] && run_ones[q+15];
      end else begin
        run_count[q] = run_count[q+8];
        run_ones[q]  = run_ones[q+8];
      end
    end
  end

  // the entry states read the runs from bits 1 to 15
  logic       valid3;
  logic [1:0] run_count3 [1:15];
  logic       run_ones3  [1:15];
  logic       suffix3;
  logic [8:1] prefix3;
  logic [5:0] width3;
  logic [15:0] longer;
  logic [7:0]  edge8_3, edge15_3;

  // longer[i]: the op has more than i bits; edge8 and edge15 tell whether it
  // reaches the end of the first byte, and of the byte after a 0xFF there,
  // decoded from the registered width of stage 2
  assign longer = ~(16'hFFFF << width2);
  logic       last3, nonempty3, final3;

  always_ff @(posedge clk) begin
    valid3    <= valid2 && !reset;
    for (int q = 1; q <= 15; q++) begin
      run_count3[q] <= run_count[q];
      run_ones3[q]  <= run_ones[q];
    end
    suffix3   <= suffix2[0];
    prefix3   <= prefix2;
    width3    <= width2;
    for (int phase = 0; phase < 8; phase++) begin
      edge8_3[phase]  <= longer[7-phase];
      edge15_3[phase] <= longer[14-phase];
    end
    last3     <= last2;
    nonempty3 <= nonempty2;
    final3    <= final2;
  end

  // ------------------------------------------------------------------
  // Stage 4 0xFF count and tail of every entry state
  // ------------------------------------------------------------------
  logic [1:0] entry_count [0:15];
  logic       entry_tail  [0:15];
  logic       entry_full  [0:15];

  // entry state {phase, ones}; phase 0 is an empty byte. The prefix test
  // implies that the op reaches the end of the first byte, and a run from a
  // byte past the op is 0, so the count needs neither edge.
  always_comb
    for (int state = 0; state < 16; state++) begin
      entry_full[state] = (state[0] || state < 2) && prefix3[8 - (state >> 1)];
      if (entry_full[state])
        entry_count[state] = run_count3[15 - (state >> 1)] + 2'd1;
      else
        entry_count[state] = run_count3[8 - (state >> 1)];
      if (!edge8_3[state >> 1])
        entry_tail[state] = (state[0] || state < 2) && suffix3;
      else if (entry_full[state])
        entry_tail[state] = edge15_3[state >> 1] && run_ones3[15 - (state >> 1)];
      else
        entry_tail[state] = run_ones3[8 - (state >> 1)];
    end

  logic       valid4;
  logic       table_tail  [0:15];
  logic [1:0] table_count [0:15];
  logic [5:0] width4;
  logic       last4, nonempty4, final4;

  always_ff @(posedge clk) begin
    valid4    <= valid3 && !reset;
    for (int state = 0; state < 16; state++) begin
      table_tail[state]  <= entry_tail[state];
      table_count[state] <= entry_count[state];
    end
    width4    <= width3;
    last4     <= last3;
    nonempty4 <= nonempty3;
    final4    <= final3;
  end

  // ------------------------------------------------------------------
  // Stage 5 state loop
  // ------------------------------------------------------------------
  // A packet starts with its 1 bit already in the first byte, the state that
  // the last op of the packet before leaves behind, so the loop has no
  // select for a first op. The loop selects the 0xFF count and tail flag of
  // the entry state and adds the phase. The bytes that the op completes are the whole bytes of its width
  // and the carry of that add, which is formed again from registered terms
  // one clock behind the loop, so that the loop keeps a 3-bit add.
  logic        ones;
  logic [3:0]  state_index;
  logic [2:0]  phase;
  logic [2:0]  exit_phase;
  logic [1:0]  count_now;
  logic [2:0]  entry5;
  logic [1:0]  count5;
  logic [5:0]  width5;

  assign state_index = {phase, ones};
  assign count_now   = table_count[state_index];
  assign exit_phase  = phase + width4[2:0] + 3'(count_now);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 3'd1;
      ones  <= 1'b1;
    end else if (valid4) begin
      phase  <= last4 ? 3'd1 : exit_phase;
      ones   <= last4 || table_tail[state_index] || exit_phase == 3'd0;
      entry5 <= phase;
      count5 <= count_now;
      width5 <= width4;
    end
  end

  // ------------------------------------------------------------------
  // Byte sums and packet bytes
  // ------------------------------------------------------------------
  // The packet bytes are the bytes completed by its ops plus the last
  // partial byte. The sum goes back to 0 with the last op of a packet.
  logic        op5;
  logic        valid5, nonempty5, final5;
  logic        valid6, final6;
  logic [15:0] byte_sum;
  logic [5:0]  op_bits;
  logic [3:0]  completed;
  logic [15:0] bytes6;

  assign op_bits   = 6'(entry5) + width5 + 6'(count5);
  assign completed = 4'(op_bits >> 3);

  always_ff @(posedge clk) begin
    if (reset || valid5)
      byte_sum <= 16'd0;
    else if (op5)
      byte_sum <= byte_sum + 16'(completed);
    op5       <= valid4 && !reset;
    valid5    <= valid4 && last4 && !reset;
    nonempty5 <= nonempty4;
    final5    <= final4;
    valid6    <= valid5 && !reset;
    final6    <= final5;
    bytes6    <= nonempty5 ? byte_sum + 16'(completed + 4'(op_bits[2:0] != 3'd0)) : 16'd1;
  end

  assign packet_valid = valid6;
  assign packet_bytes = bytes6;
  assign packet_final = final6;

endmodule
