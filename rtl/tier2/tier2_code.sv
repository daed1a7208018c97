// ============================================================================
// tier2_code.sv : second sweep, tag-tree walks and header bit strings
// ============================================================================

// The second sweep reads a finished subband in raster order. For each block
// it walks the inclusion tree and, at first inclusion, the zero-bitplane tree
// from the node values of the first sweep, then cuts the block's header bits
// into ops of at most 32 bits: inclusion and zero-bitplane bits, then the
// pass count, Lblock increment and length. A block takes one op in the
// common cases and two at first inclusion. Scratch bits (node visited in this
// pass, zero-bitplane node coded in this pass) live in one row of nodes per
// tree level, because raster order never returns to a finished row of nodes.
module tier2_code (
  input  logic        clk,
  input  logic        reset,

  input  logic        pass_start,
  input  logic [1:0]  pass_mode,
  input  logic [3:0]  pass_layer,
  input  logic        low_clear,

  input  logic        sub_valid,
  output logic        sub_pop,
  input  logic [31:0] sub_head,
  output logic        bank_release,
  output logic        entry_release,

  output logic        buffer_read,
  output logic [8:0]  buffer_address,
  input  logic [34:0] buffer_data,

  output logic [7:0]  node1_address,
  output logic [5:0]  node2_address,
  output logic [3:0]  node3_address,
  output logic [1:0]  node4_address,
  input  logic [4:1][6:0] node_data,

  output logic        offset_read,
  output logic [10:0] offset_read_address,
  input  logic [34:0] offset_read_data,

  output logic        state_write,
  output logic [10:0] state_write_address,
  output logic [8:0]  state_write_data,
  output logic        offset_write,
  output logic [10:0] offset_write_address,
  output logic [34:0] offset_write_data,

  output logic        op_valid,
  input  logic        op_ready,
  output logic [31:0] op_literal,
  output logic [5:0]  op_width,
  output logic        op_first,
  output logic        op_last,
  output logic        op_nonempty,
  output logic        op_final,
  output logic        op_word_valid,
  output logic [31:0] op_word,

  output logic [8:0]  packet_references,
  output logic [20:0] packet_body,
  output logic        packet_nonempty
);

  // modes 0 size and 2 header bytes change nothing
  localparam logic [1:0] MODE_COMMIT = 2'd1;
  localparam logic [1:0] MODE_REFS   = 2'd3;

  logic [1:0] mode;
  logic [3:0] layer;

  always_ff @(posedge clk)
    if (pass_start) begin
      mode  <= pass_mode;
      layer <= pass_layer;
    end

  logic advance;

  // ------------------------------------------------------------------
  // Stage 0 positions in the subband
  // ------------------------------------------------------------------
  // The subband being read is held in registers, loaded from the hand-over
  // queue as its predecessor's last block is issued.
  logic [4:0]  sub_across, sub_down;
  logic [2:0]  sub_depth;
  logic [10:0] sub_first;
  logic [4:0]  sub_precinct;
  logic        sub_packet_first, sub_packet_last, sub_pass_last;

  logic        head_valid;
  logic [2:0]  head_depth;
  logic [10:0] head_first;
  logic [4:0]  head_precinct;
  logic        head_packet_first, head_packet_last, head_pass_last;
  logic [3:0]  across_last, down_last;

  assign {sub_across, sub_down, sub_depth, sub_first, sub_precinct, sub_packet_first,
          sub_packet_last, sub_pass_last} = sub_head;

  logic [3:0]  x, y;
  logic [7:0]  position;
  logic [10:0] index;
  logic        issue;
  logic        leaf_last;

  assign index     = head_first + 11'(position);
  assign leaf_last = x == across_last && y == down_last;
  assign issue     = head_valid && advance;
  assign sub_pop   = sub_valid && (!head_valid || (issue && leaf_last));

  always_ff @(posedge clk) begin
    if (reset)
      head_valid <= 1'b0;
    else if (sub_pop)
      head_valid <= 1'b1;
    else if (issue && leaf_last)
      head_valid <= 1'b0;
    if (sub_pop) begin
      head_depth        <= sub_depth;
      head_first        <= sub_first;
      head_precinct     <= sub_precinct;
      head_packet_first <= sub_packet_first;
      head_packet_last  <= sub_packet_last;
      head_pass_last    <= sub_pass_last;
      across_last       <= 4'(sub_across - 5'd1);
      down_last         <= 4'(sub_down - 5'd1);
    end
  end

  // banks and ring slots are taken in the order the first sweep used them
  logic [1:0]  head_bank;
  logic [8:0]  ring_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_bank <= 2'd0;
      ring_read <= 9'd0;
    end else if (issue) begin
      ring_read <= ring_read + 9'd1;
      if (leaf_last)
        head_bank <= head_bank + 2'd1;
    end
  end

  assign buffer_read         = issue;
  assign buffer_address      = ring_read;
  assign offset_read         = issue;
  assign offset_read_address = index;

  always_ff @(posedge clk) begin
    if (reset) begin
      x        <= 4'd0;
      y        <= 4'd0;
      position <= 8'd0;
    end else if (issue) begin
      if (leaf_last) begin
        x        <= 4'd0;
        y        <= 4'd0;
        position <= 8'd0;
      end else begin
        position <= position + 8'd1;
        if (x == across_last) begin
          x <= 4'd0;
          y <= y + 4'd1;
        end else begin
          x <= x + 4'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Stage 1 registers
  // ------------------------------------------------------------------
  logic        valid1;
  logic [3:1]  x1;
  logic [4:1]  exists1;
  logic [10:0] index1;
  logic [4:0]  precinct1;
  logic        packet_first1, packet_last1, pass_last1;
  logic [4:1]  fresh1;

  // The block RAM outputs go straight into stage 1 registers, because their
  // clock-to-output delay leaves no room for logic in the same cycle.
  logic        valid_f;
  logic [3:1]  x_f;
  logic [4:1]  exists_f;
  logic [10:0] index_f;
  logic [4:0]  precinct_f;
  logic        packet_first_f, packet_last_f, pass_last_f;
  logic [4:1]  fresh_f;
  logic [34:0] buffer1;
  logic [34:0] offset1;
  logic [4:1][6:0] nodes1;

  always_ff @(posedge clk) begin
    if (reset)
      valid_f <= 1'b0;
    else if (advance)
      valid_f <= issue;
    if (issue) begin
      x_f            <= x[3:1];
      for (int k = 1; k <= 4; k++)
        exists_f[k] <= 3'(k) < head_depth;
      index_f        <= index;
      precinct_f     <= head_precinct;
      packet_first_f <= head_packet_first && position == 8'd0;
      packet_last_f  <= head_packet_last && leaf_last;
      pass_last_f    <= head_pass_last && leaf_last;
      for (int k = 1; k <= 4; k++)
        fresh_f[k] <= (x & 4'((1 << k) - 1)) == 4'd0 && (y & 4'((1 << k) - 1)) == 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid1 <= 1'b0;
    else if (advance)
      valid1 <= valid_f;
    if (valid_f && advance) begin
      x1            <= x_f;
      exists1       <= exists_f;
      index1        <= index_f;
      precinct1     <= precinct_f;
      packet_first1 <= packet_first_f;
      packet_last1  <= packet_last_f;
      pass_last1    <= pass_last_f;
      fresh1        <= fresh_f;
      buffer1       <= buffer_data;
      offset1       <= offset_read_data;
      nodes1        <= node_data;
    end
  end

  // node addresses in banks of 40, 12, 4 and 1, formed at the issue
  always_ff @(posedge clk)
    if (issue) begin
      node1_address <= {1'b0, head_bank, 5'd0} + {3'd0, head_bank, 3'd0} + {2'd0, y[3:1], x[3:1]};
      node2_address <= {1'b0, head_bank, 3'd0} + {2'd0, head_bank, 2'd0} + {2'd0, y[3:2], x[3:2]};
      node3_address <= {head_bank, y[3], x[3]};
      node4_address <= head_bank;
    end

  // ------------------------------------------------------------------
  // Stage 1 block fields and tree levels (0 is the leaf)
  // ------------------------------------------------------------------
  logic [5:0]  passes;
  logic [15:0] bytes;
  logic [3:0]  state;
  logic [4:0]  zero_planes;
  logic [3:0]  increment;
  logic        included;
  logic [4:0]  tree_low [0:31];
  logic [4:0]  low;

  assign {increment, passes, bytes, state, zero_planes} = buffer1;
  assign included = state != 4'hF;
  assign low      = tree_low[precinct1];

  logic [1:0] scratch1 [0:7];
  logic [1:0] scratch2 [0:3];
  logic [1:0] scratch3 [0:1];
  logic [1:0] scratch4;
  logic [1:0] scratch [1:4];

  logic [4:0] exists;
  logic [4:0] known;
  logic [4:0] marked;
  logic [4:0] visited;
  logic [4:0] coded;
  logic [4:0] value [0:4];

  assign scratch[1] = scratch1[x1[3:1]];
  assign scratch[2] = scratch2[x1[3:2]];
  assign scratch[3] = scratch3[x1[3]];
  assign scratch[4] = scratch4;
  assign exists[0]  = 1'b1;
  assign known[0]   = included;
  assign marked[0]  = passes != 6'd0;
  assign visited[0] = 1'b0;
  assign coded[0]   = 1'b0;
  assign value[0]   = zero_planes;

  for (genvar k = 1; k <= 4; k++) begin : level
    logic [6:0] node;
    logic [1:0] bits;
    assign node       = nodes1[k];
    assign bits       = scratch[k];
    assign exists[k]  = exists1[k];
    assign known[k]   = node[6];
    assign marked[k]  = node[5];
    assign value[k]   = node[4:0];
    assign visited[k] = !fresh1[k] && bits[1];
    assign coded[k]   = node[6] || (!fresh1[k] && bits[0]);
  end

  // ------------------------------------------------------------------
  // Stage 1 inclusion walk
  // ------------------------------------------------------------------
  // Unknown nodes have low = tree_low, one above the last layer in which the
  // precinct's packet was not empty. The first unvisited node below the
  // known ones codes from there; every node below a node that became known
  // in this layer codes one bit.
  logic [2:0] top_unknown;
  logic [2:0] first_open;
  logic       found, stopped, ended;
  logic [2:0] ones_run;
  logic       stop_zero;
  logic [4:0] set_visited;
  logic [3:0] lead_zeros;

  always_comb begin
    top_unknown = 3'd0;
    for (int k = 0; k <= 4; k++)
      if (exists[k] && !known[k])
        top_unknown = 3'(k);

    found      = 1'b0;
    stopped    = 1'b0;
    first_open = 3'd0;
    for (int k = 4; k >= 0; k--)
      if (3'(k) <= top_unknown && !found && !stopped) begin
        if (visited[k])
          stopped = !marked[k];
        else begin
          found      = 1'b1;
          first_open = 3'(k);
        end
      end

    ones_run    = 3'd0;
    stop_zero   = 1'b0;
    ended       = 1'b0;
    set_visited = 5'd0;
    for (int k = 4; k >= 0; k--)
      if (found && 3'(k) <= first_open && !ended) begin
        set_visited[k] = 1'b1;
        if (marked[k])
          ones_run = ones_run + 3'd1;
        else begin
          stop_zero = 1'b1;
          ended     = 1'b1;
        end
      end

    lead_zeros = found && first_open == top_unknown ? 4'(5'(layer) - low) : 4'd0;
  end

  // ------------------------------------------------------------------
  // Stage 1 zero-bitplane walk
  // ------------------------------------------------------------------
  // From the highest node not yet coded down to the leaf, each node codes
  // its value minus its parent's value (0 above the root) in zeros, then a
  // one. Node k's one lands at value(k) - k - (value(t+1) - (t+1)) - 1 for
  // the top node t, so lowered holds value - level and beneath the term of
  // each possible top node, both free of the walk.
  logic [2:0] top_uncoded;
  logic [4:0] set_coded;
  logic [4:0][4:0] step;
  logic [4:0][6:0] lowered;
  logic [4:0][6:0] beneath;

  always_comb begin
    top_uncoded = 3'd0;
    for (int k = 0; k <= 4; k++)
      if (exists[k] && !coded[k])
        top_uncoded = 3'(k);
    for (int k = 0; k <= 4; k++)
      set_coded[k] = 3'(k) <= top_uncoded;
    for (int k = 0; k <= 4; k++)
      lowered[k] = 7'(value[k]) - 7'(k);
    for (int k = 0; k <= 3; k++) begin
      step[k]    = value[k] - (exists[k+1] ? value[k+1] : 5'd0);
      beneath[k] = exists[k+1] ? lowered[k+1] : -7'(k + 1);
    end
    step[4]    = value[4];
    beneath[4] = -7'd5;
  end

  // ------------------------------------------------------------------
  // Stage 1 pass count, Lblock and length
  // ------------------------------------------------------------------
  logic [2:0]  log_passes;
  logic [4:0]  length_width;
  logic [15:0] codeword;
  logic [4:0]  lblock_floor;
  logic [4:0]  head_lead;
  logic [5:0]  head_end;

  // the pass field is a 1 when included before, the codeword, the Lblock
  // comma and the length; head_lead is the width of the first two, as a
  // table, and head_end is where the comma's 0 goes
  always_comb begin
    if (passes <= 6'd2)
      head_lead = included ? 5'(passes[1:0]) + 5'd1 : 5'(passes[1:0]);
    else if (passes <= 6'd5)
      head_lead = included ? 5'd5 : 5'd4;
    else if (passes <= 6'd36)
      head_lead = included ? 5'd10 : 5'd9;
    else
      head_lead = included ? 5'd17 : 5'd16;
  end

  assign head_end = 6'(head_lead) + 6'(increment);

  always_comb begin
    log_passes = passes >= 6'd32 ? 3'd5 : passes >= 6'd16 ? 3'd4 : passes >= 6'd8 ? 3'd3 :
                 passes >= 6'd4 ? 3'd2 : passes >= 6'd2 ? 3'd1 : 3'd0;
    // the length takes Lblock + log2 n bits after the increment
    lblock_floor = 5'(included ? state : 4'd0) + 5'd3 + 5'(log_passes);
    length_width = lblock_floor + 5'(increment);
    if (passes == 6'd1)
      codeword = 16'h0000;
    else if (passes == 6'd2)
      codeword = 16'h8000;
    else if (passes <= 6'd5)
      codeword = {2'b11, 2'(passes - 6'd3), 12'd0};
    else if (passes <= 6'd36)
      codeword = {4'hF, 5'(passes - 6'd6), 7'd0};
    else
      codeword = {9'h1FF, 7'(passes - 6'd37)};
  end

  // ------------------------------------------------------------------
  // Stage 1 state updates
  // ------------------------------------------------------------------
  logic        update;
  logic        commit;
  logic        nonempty_now;
  logic [8:0]  references_now;
  logic [20:0] body_now;
  logic        nonempty_sum;
  logic [8:0]  references_sum;
  logic [20:0] body_sum;
  logic [15:0] bytes_before;
  logic [18:0] block_offset;
  logic [20:0] body_offset;

  assign update         = valid1 && advance;
  assign commit         = mode == MODE_COMMIT || mode == MODE_REFS;
  assign nonempty_now   = (packet_first1 ? 1'b0 : nonempty_sum) || passes != 6'd0;
  assign references_now = (packet_first1 ? 9'd0 : references_sum) + 9'(bytes != 16'd0);
  assign body_now       = (packet_first1 ? 21'd0 : body_sum) + 21'(bytes);
  assign {bytes_before, block_offset} = offset1;
  assign body_offset    = {block_offset, 2'b00} + 21'(bytes_before);

  // A bank and a ring slot are given back as their last read is issued: the
  // first sweep writes a freed bank no sooner than three cycles later, after
  // the node read of stage F.
  assign bank_release         = issue && leaf_last;
  assign entry_release        = issue;

  always_ff @(posedge clk) begin
    if (update) begin
      nonempty_sum   <= nonempty_now;
      references_sum <= references_now;
      body_sum       <= body_now;
      if (packet_last1) begin
        packet_nonempty   <= nonempty_now;
        packet_references <= references_now;
        packet_body       <= body_now;
      end
    end
  end

  // tree_low is cleared one precinct a cycle for 32 cycles after low_clear
  logic [5:0] clearing;
  logic       low_write;
  logic [4:0] low_address;

  assign low_write   = !clearing[5] || (update && commit && packet_last1 && nonempty_now);
  assign low_address = !clearing[5] ? clearing[4:0] : precinct1;

  always_ff @(posedge clk) begin
    if (reset)
      clearing <= 6'd32;
    else if (low_clear)
      clearing <= 6'd0;
    else if (!clearing[5])
      clearing <= clearing + 6'd1;
    if (low_write)
      tree_low[low_address] <= !clearing[5] ? 5'd0 : 5'(layer) + 5'd1;
  end

  logic [1:0] scratch_next [1:4];

  always_comb
    for (int k = 1; k <= 4; k++)
      scratch_next[k] = (fresh1[k] ? 2'b00 : scratch[k]) |
                        {!included && set_visited[k], !included && passes != 6'd0 && set_coded[k]};

  always_ff @(posedge clk) begin
    if (update) begin
      scratch1[x1[3:1]] <= scratch_next[1];
      scratch2[x1[3:2]] <= scratch_next[2];
      scratch3[x1[3]]   <= scratch_next[3];
      scratch4          <= scratch_next[4];
    end
  end

  // ------------------------------------------------------------------
  // Stage W registers, block fields before the widths are added up
  // ------------------------------------------------------------------
  logic        valid_w;
  logic        included_w;
  logic [5:0]  passes_w;
  logic [15:0] bytes_w;
  logic [3:0]  lead_zeros_w;
  logic [2:0]  ones_run_w;
  logic        stop_zero_w;
  logic [2:0]  top_uncoded_w;
  logic [4:0][6:0] lowered_w;
  logic [4:0][6:0] beneath_w;
  logic [4:0][4:0] step_w;
  logic [15:0] codeword_w;
  logic [4:0]  head_lead_w;
  logic [3:0]  increment_w;
  logic [4:0]  length_width_w;
  logic [5:0]  head_end_w;
  logic [10:0] index_w;
  logic [20:0] body_offset_w;
  logic [3:0]  state_w;
  logic [4:0]  zero_planes_w;
  logic [15:0] bytes_before_w;
  logic [18:0] block_offset_w;
  logic        packet_first_w, packet_last_w, pass_last_w, nonempty_w;

  always_ff @(posedge clk) begin
    if (reset)
      valid_w <= 1'b0;
    else if (advance)
      valid_w <= valid1;
    if (update) begin
      included_w       <= included;
      passes_w         <= passes;
      bytes_w          <= bytes;
      lead_zeros_w     <= lead_zeros;
      ones_run_w       <= ones_run;
      stop_zero_w      <= stop_zero;
      top_uncoded_w    <= top_uncoded;
      lowered_w        <= lowered;
      beneath_w        <= beneath;
      step_w           <= step;
      codeword_w       <= codeword;
      head_lead_w      <= head_lead;
      increment_w      <= increment;
      length_width_w   <= length_width;
      head_end_w       <= head_end;
      index_w          <= index1;
      body_offset_w    <= body_offset;
      state_w          <= state;
      zero_planes_w    <= zero_planes;
      bytes_before_w   <= bytes_before;
      block_offset_w   <= block_offset;
      packet_first_w   <= packet_first1;
      packet_last_w    <= packet_last1;
      pass_last_w      <= pass_last1;
      nonempty_w       <= nonempty_now;
    end
  end

  // ------------------------------------------------------------------
  // Stage X registers, with node positions and op widths
  // ------------------------------------------------------------------
  logic        valid_x;
  logic        included_x;
  logic [5:0]  passes_x;
  logic [15:0] bytes_x;
  logic [3:0]  lead_zeros_x;
  logic [2:0]  ones_run_x;
  logic [4:0]  inclusion_width_x;
  logic [2:0]  top_uncoded_x;
  logic [4:0][4:0] step_x;
  logic [6:0]  first_width_x;
  logic [4:0]  length_width_x;
  logic [5:0]  pass_width_x;
  logic [6:0]  pass_gap_x;
  logic [5:0]  length_gap_x;
  logic [5:0]  head_width_x;
  logic [10:0] index_x;
  logic [20:0] body_offset_x;
  logic        packet_first_x, packet_last_x, pass_last_x, nonempty_x;
  logic [4:0][6:0] spot_x;
  logic [31:0] head_x;

  logic [4:0] inclusion_width;
  logic       loadx;


  assign inclusion_width = 5'(lead_zeros_w) + 5'(ones_run_w) + 5'(stop_zero_w);

  // spot is node k's one in the block's first op, after the inclusion bits,
  // and leaf_end the end of the leaf's bits; the parts free of the top node
  // are added first
  logic [6:0]      above;
  logic [4:0][6:0] shifted;
  logic [6:0]      leaf_end;
  logic [4:0][6:0] spot;
  logic [31:0]     head_bits;

  assign above    = beneath_w[top_uncoded_w];
  assign leaf_end = shifted[0] - above;
  for (genvar k = 0; k <= 4; k++) begin : placing
    assign shifted[k] = 7'(inclusion_width) + lowered_w[k];
    assign spot[k]    = shifted[k] + ~above;
  end

  // the pass count with the Lblock comma
  always_comb begin
    head_bits = {included_w, 31'd0} | ({codeword_w, 16'd0} >> included_w) |
                ((32'hFFFF_FFFF >> head_lead_w) &
                 ~(32'hFFFF_FFFF >> head_end_w));
  end
  assign loadx           = valid_w && advance;

  // block state goes back from stage W, from registered fields
  assign state_write          = loadx && commit && passes_w != 6'd0;
  assign state_write_address  = index_w;
  assign state_write_data     = {(included_w ? state_w : 4'd0) + increment_w, zero_planes_w};
  assign offset_write         = loadx && mode == MODE_REFS && bytes_w != 16'd0;
  assign offset_write_address = index_w;
  assign offset_write_data    = {bytes_before_w + bytes_w, block_offset_w};

  always_ff @(posedge clk) begin
    if (reset)
      valid_x <= 1'b0;
    else if (advance)
      valid_x <= valid_w;
    if (loadx) begin
      included_x        <= included_w;
      passes_x          <= passes_w;
      bytes_x           <= bytes_w;
      lead_zeros_x      <= lead_zeros_w;
      ones_run_x        <= ones_run_w;
      inclusion_width_x <= inclusion_width;
      top_uncoded_x     <= top_uncoded_w;
      step_x            <= step_w;
      first_width_x     <= passes_w != 6'd0 ? leaf_end : 7'(inclusion_width);
      length_width_x    <= length_width_w;
      pass_width_x      <= head_end_w + 6'(length_width_w) + 6'd1;
      pass_gap_x        <= 7'd31 - 7'(head_end_w) - 7'(length_width_w);
      length_gap_x      <= 6'd32 - 6'(length_width_w);
      head_width_x      <= head_end_w + 6'd1;
      spot_x            <= spot;
      head_x            <= head_bits;
      index_x           <= index_w;
      body_offset_x     <= body_offset_w;
      packet_first_x    <= packet_first_w;
      packet_last_x     <= packet_last_w;
      pass_last_x       <= pass_last_w;
      nonempty_x        <= nonempty_w;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2 registers
  // ------------------------------------------------------------------
  logic        valid2;
  logic [5:0]  passes2;
  logic [15:0] bytes2;
  logic [4:0]  inclusion_width2;
  logic [4:0][4:0] step2;
  logic [5:0]  first_width2;
  logic        first_whole2;
  logic        first_inclusion2;
  logic [4:0]  length_width2;
  logic [5:0]  pass_width2;
  logic [5:0]  head_width2;
  logic        pass_whole2;
  logic [10:0] index2;
  logic [20:0] body_offset2;
  logic        packet_first2, packet_last2, pass_last2, nonempty2;
  logic        load2;
  logic [31:0] first_bits2, pass_bits2, length_bits2;

  assign load2 = valid_x && advance;

  // the op bits of the inclusion, pass and length steps, ready before the
  // block reaches stage 2
  logic        first_whole;
  logic        pass_whole;
  logic [31:0] inclusion_bits;

  assign first_whole    = first_width_x <= 7'd32;
  assign pass_whole     = !pass_gap_x[6];
  assign inclusion_bits = (32'hFFFF_FFFF >> lead_zeros_x) &
                          ~(32'hFFFF_FFFF >> (5'(lead_zeros_x) + 5'(ones_run_x)));

  // zero-bitplane bits, one a coded node, decoded as four rows of eight
  logic [31:0] plane_bits;
  logic [3:0]  spot_row [0:4];
  logic [7:0]  spot_col [0:4];

  for (genvar k = 0; k <= 4; k++) begin : decode
    logic [6:0] at;
    assign at = spot_x[k];
    if (k == 0) begin : leaf
      assign spot_row[k] = at[6:5] == 2'd0 ? 4'd1 << at[4:3] : 4'd0;
    end else begin : node
      assign spot_row[k] = 3'(k) <= top_uncoded_x && at[6:5] == 2'd0 ? 4'd1 << at[4:3] : 4'd0;
    end
    assign spot_col[k] = 8'd1 << at[2:0];
  end

  always_comb begin
    plane_bits = 32'd0;
    for (int q = 0; q < 32; q++)
      for (int k = 0; k <= 4; k++)
        plane_bits[31-q] = plane_bits[31-q] | (spot_row[k][q >> 3] & spot_col[k][q & 7]);
  end

  // ops of the block, so that the end of a block is known from a register
  logic [3:0] op_count;

  always_comb begin
    if (mode == MODE_REFS)
      op_count = bytes_x != 16'd0 ? 4'd2 : 4'd1;
    else if (!included_x)
      op_count = 4'd1 + (passes_x != 6'd0 && first_width_x > 7'd32 ? 4'(top_uncoded_x) + 4'd1 :
                         4'd0) + (passes_x == 6'd0 ? 4'd0 : pass_whole ? 4'd1 : 4'd2);
    else if (passes_x != 6'd0)
      op_count = pass_whole ? 4'd1 : 4'd2;
    else
      op_count = 4'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      valid2 <= 1'b0;
    else if (advance)
      valid2 <= valid_x;
    if (load2) begin
      passes2          <= passes_x;
      bytes2           <= bytes_x;
      inclusion_width2 <= inclusion_width_x;
      step2            <= step_x;
      first_width2     <= 6'(first_width_x);
      first_whole2     <= first_width_x <= 7'd32;
      first_inclusion2 <= !included_x && passes_x != 6'd0;
      length_width2    <= length_width_x;
      pass_width2      <= pass_width_x;
      head_width2      <= head_width_x;
      pass_whole2      <= pass_whole;
      first_bits2      <= inclusion_bits |
                          (!included_x && passes_x != 6'd0 && first_whole ? plane_bits : 32'd0);
      pass_bits2       <= head_x | (pass_whole ? 32'(bytes_x) << pass_gap_x[5:0] : 32'd0);
      length_bits2     <= 32'(bytes_x) << length_gap_x;
      index2           <= index_x;
      body_offset2     <= body_offset_x;
      packet_first2    <= packet_first_x;
      packet_last2     <= packet_last_x;
      pass_last2       <= pass_last_x;
      nonempty2        <= nonempty_x;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2 op sequence of the block
  // ------------------------------------------------------------------
  localparam logic [2:0] STEP_INCLUSION = 3'd0;
  localparam logic [2:0] STEP_NODE      = 3'd1;
  localparam logic [2:0] STEP_PASSES    = 3'd2;
  localparam logic [2:0] STEP_LENGTH    = 3'd3;
  localparam logic [2:0] STEP_ZERO      = 3'd4;
  localparam logic [2:0] STEP_NONE      = 3'd5;
  localparam logic [2:0] STEP_WORD0     = 3'd6;
  localparam logic [2:0] STEP_WORD1     = 3'd7;

  logic [2:0]  step_now;
  logic [2:0]  start_step;
  logic [2:0]  node;
  logic        fresh_step;
  logic        out_free;
  logic        emit;
  logic        last_step;
  logic [2:0]  next_step;

  always_comb begin
    if (mode == MODE_REFS)
      start_step = bytes_x != 16'd0 ? STEP_WORD0 : STEP_NONE;
    else if (!included_x)
      start_step = STEP_INCLUSION;
    else if (passes_x != 6'd0)
      start_step = STEP_PASSES;
    else
      start_step = STEP_ZERO;
  end

  always_comb begin
    next_step = STEP_NONE;
    case (step_now)
      STEP_INCLUSION:
        if (first_inclusion2 && !first_whole2)
          next_step = STEP_NODE;
        else if (passes2 != 6'd0)
          next_step = STEP_PASSES;
      STEP_NODE:
        next_step = node == 3'd0 ? STEP_PASSES : STEP_NODE;
      STEP_PASSES:
        if (!pass_whole2)
          next_step = STEP_LENGTH;
      STEP_WORD0:
        next_step = STEP_WORD1;
      default: ;
    endcase
  end

  // The whole pipeline moves on the advance of this stage, which is kept to
  // registered terms (ops left, a free output slot) because of its fanout.
  logic [3:0] ops_left;

  assign last_step = ops_left == 4'd1;
  assign emit      = valid2 && out_free;
  assign advance   = !valid2 || (out_free && last_step);

  always_ff @(posedge clk) begin
    if (advance) begin
      step_now   <= start_step;
      node       <= top_uncoded_x;
      fresh_step <= 1'b1;
      ops_left   <= op_count;
    end else if (emit) begin
      step_now   <= next_step;
      fresh_step <= 1'b0;
      ops_left   <= ops_left - 4'd1;
      if (step_now == STEP_NODE)
        node <= node - 3'd1;
    end
  end

  // ------------------------------------------------------------------
  // Stage 2 op bits
  // ------------------------------------------------------------------
  logic [31:0] literal;
  logic [5:0]  literal_width;

  always_comb begin
    literal       = 32'd0;
    literal_width = 6'd0;
    case (step_now)
      STEP_INCLUSION: begin
        literal       = first_bits2;
        literal_width = first_whole2 ? first_width2 : 6'(inclusion_width2);
      end
      STEP_NODE: begin
        literal       = 32'h8000_0000 >> step2[node];
        literal_width = 6'(step2[node]) + 6'd1;
      end
      STEP_PASSES: begin
        literal       = pass_bits2;
        literal_width = pass_whole2 ? pass_width2 : head_width2;
      end
      STEP_LENGTH: begin
        literal       = length_bits2;
        literal_width = 6'(length_width2);
      end
      STEP_ZERO:
        literal_width = 6'd1;
      default: ;
    endcase
  end

  // ------------------------------------------------------------------
  // Output with a spare slot, so that out_free is a register
  // ------------------------------------------------------------------
  logic [74:0] op_next;
  logic [74:0] spare;
  logic        spare_valid;
  logic        op_taken;

  assign op_next  = {literal, literal_width, packet_first2 && fresh_step, packet_last2 && last_step,
                     pass_last2 && last_step, nonempty2,
                     step_now == STEP_WORD0 || step_now == STEP_WORD1,
                     step_now == STEP_WORD0 ? {5'd0, index2, bytes2} : {11'd0, body_offset2}};
  assign op_taken = op_valid && op_ready;
  assign out_free = !spare_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid    <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!op_valid || op_taken) begin
        op_valid <= spare_valid || emit;
        if (spare_valid)
          {op_literal, op_width, op_first, op_last, op_final, op_nonempty, op_word_valid,
           op_word} <= spare;
        else
          {op_literal, op_width, op_first, op_last, op_final, op_nonempty, op_word_valid,
           op_word} <= op_next;
        spare_valid <= spare_valid && emit;
        if (spare_valid && emit)
          spare <= op_next;
      end else if (emit) begin
        spare       <= op_next;
        spare_valid <= 1'b1;
      end
    end
  end

endmodule
