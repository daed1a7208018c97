// ============================================================================
// block_walk.sv : pool read windows, block counts, per-block sums
// ============================================================================

// A window of consecutive entries is read a clock. A scan reads all
// scan_count entries as one run, LANES a window, and port A of every lane
// reads the same word as port B. A sizing or stream walk visits blocks in
// canonical order, up to 2 LANES entries of one block a window through both
// ports and one window at least a block. A compaction walk takes one entry a
// window through port B, while port A writes.
module block_walk #(
  parameter int LANES = 8,
  parameter int ADDRESS_BITS = 11,
  parameter int LATENCY = 8
) (
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  start,
  input  logic                                  scan,
  input  logic                                  single,
  input  logic [10:0]                           start_block,
  input  logic [ADDRESS_BITS+$clog2(LANES)-1:0] start_entry,
  input  logic [ADDRESS_BITS+$clog2(LANES):0]   scan_count,
  input  logic [10:0]                           last_block,
  input  logic                                  empty,
  output logic [10:0]                           walk_block,
  output logic [ADDRESS_BITS+$clog2(LANES)-1:0] walk_entry,
  output logic                                  busy,

  output logic [10:0]                           count_address,
  input  logic [5:0]                            count_data,

  input  logic [ADDRESS_BITS-1:0]               write_address,
  output logic [LANES*ADDRESS_BITS-1:0]         address_a,
  output logic [LANES*ADDRESS_BITS-1:0]         address_b,
  output logic [LANES-1:0]                      lane_valid_a,
  output logic [LANES-1:0]                      lane_valid_b,
  output logic                                  lane_row,

  output logic                                  row_tag,
  output logic                                  row_last,
  output logic                                  row_entry,
  output logic [10:0]                           row_block,
  input  logic [15:0]                           row_bytes,
  input  logic [5:0]                            row_passes,

  input  logic                                  compare,
  input  logic [26:0]                           inverted_limit,
  output logic [27:0]                           body_bytes,

  output logic                                  block_valid,
  input  logic                                  block_ready,
  output logic [10:0]                           block_index,
  output logic [5:0]                            block_passes,
  output logic [15:0]                           block_bytes,
  output logic                                  block_last,

  input  logic [10:0]                           range_low,
  input  logic [10:0]                           range_high,
  output logic                                  block_in_range
);

  localparam int LANE_BITS   = $clog2(LANES);
  localparam int INDEX_BITS  = ADDRESS_BITS + LANE_BITS;
  localparam int OUTPUT_LOG2 = 4;

  // ------------------------------------------------------------------
  // Start request
  // ------------------------------------------------------------------
  // The request is registered, so the walk begins one clock after it and no
  // control decode reaches the walk state. busy covers that clock.
  logic                  begin_walk, begin_scan, begin_single;
  logic [10:0]           begin_block;
  logic [INDEX_BITS-1:0] begin_entry;

  always_ff @(posedge clk) begin
    begin_walk   <= start && !reset;
    begin_scan   <= scan;
    begin_single <= single;
    begin_block  <= start_block;
    begin_entry  <= start_entry;
  end

  // ------------------------------------------------------------------
  // Block counts, read ahead into a small queue
  // ------------------------------------------------------------------
  // The count table EBR has no output register, so its word lands in a
  // register and reaches the queue two clocks after the read.
  logic [10:0] fetch_block;
  logic [10:0] final_block;
  logic        fetching;
  logic        fetch1, fetch2;
  logic [5:0]  count_data2;
  logic [5:0]  queue [0:3];
  logic [1:0]  queue_read, queue_write;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic        fetch;

  assign count_address = fetch_block;

  // a walk's first block, or the next block to fetch
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] fetch_next;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(11)) fetch_sum (
    .a(11'd0), .b(begin_block), .c(fetch_block), .select(begin_walk), .carry(!begin_walk),
    .sum(fetch_next));
  assign fetch = fetching && {1'b0, queue_count} + {2'd0, fetch1} + {2'd0, fetch2} < 4'd4;

  always_ff @(posedge clk) begin
    if (begin_walk)
      final_block <= last_block;
    fetch1      <= fetch && !reset;
    fetch2      <= fetch1 && !reset;
    count_data2 <= count_data;
    if (fetch2)
      queue[queue_write] <= count_data2;
    if (begin_walk || fetch)
      fetch_block <= fetch_next[10:0];
    if (reset || begin_walk) begin
      fetching    <= begin_walk && !reset && !begin_scan && !empty;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch && fetch_block == final_block)
        fetching <= 1'b0;
      if (fetch2)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, fetch2} - {2'd0, queue_pop};
    end
  end

  // ------------------------------------------------------------------
  // Window issue
  // ------------------------------------------------------------------
  localparam logic [1:0] WALK_IDLE  = 2'd0;
  localparam logic [1:0] WALK_LOAD  = 2'd1;
  localparam logic [1:0] WALK_ISSUE = 2'd2;

  logic [1:0]            walk_state;
  logic                  scanning, one_entry, wide;
  logic [10:0]           current_block;
  logic [INDEX_BITS-1:0] current_first;
  logic [INDEX_BITS:0]   current_left;
  logic                  window_last;
  logic                  block_final;
  logic [OUTPUT_LOG2:0]  reserved;
  logic                  output_pop;
  logic                  advance;
  logic                  issue;
  logic [INDEX_BITS:0]   window_count;
  logic [INDEX_BITS:0]   window_size;
  logic [LANE_BITS+1:0]  lane_count;
  logic                  left_short;
  logic                  head_short;
  logic [10:0]           block_next;

  // window_last follows current_left as a register. A window never holds
  // more than 2 LANES entries, so the lane valid flags need only its low bits.
  assign window_size  = one_entry ? (INDEX_BITS+1)'(1) :
                        scanning  ? (INDEX_BITS+1)'(LANES) : (INDEX_BITS+1)'(2 * LANES);
  assign window_count = window_last ? current_left : window_size;
  assign lane_count   = window_last ? current_left[LANE_BITS+1:0] : window_size[LANE_BITS+1:0];
  // compares with constants, which take LUTs instead of a carry chain
  assign left_short   = current_left[INDEX_BITS:LANE_BITS+3] == '0 &&
                        (one_entry ? current_left[LANE_BITS+2:0] <= (LANE_BITS+3)'(2) :
                         scanning  ? current_left[LANE_BITS+2:0] <= (LANE_BITS+3)'(2 * LANES) :
                                     current_left[LANE_BITS+2:0] <= (LANE_BITS+3)'(4 * LANES));
  assign head_short   = one_entry ? queue[queue_read] <= 6'd1 : queue[queue_read] <= 6'(2 * LANES);
  // a walk's first block, or the block after the current one
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] block_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(11)) block_step (
    .a(11'd0), .b(begin_block), .c(current_block), .select(walk_state == WALK_IDLE),
    .carry(walk_state != WALK_IDLE), .sum(block_sum));

  assign block_next   = block_sum[10:0];

  // the next window's first entry, window_count chosen inside the chain
  /* verilator lint_off UNUSEDSIGNAL */
  logic [INDEX_BITS:0] first_next;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(INDEX_BITS)) first_sum (
    .a(current_first), .b(current_left[INDEX_BITS-1:0]), .c(window_size[INDEX_BITS-1:0]),
    .select(window_last), .carry(1'b0), .sum(first_next));

  assign issue        = walk_state == WALK_ISSUE && !reserved[OUTPUT_LOG2];
  assign advance      = issue && window_last && !scanning && !one_entry;
  assign busy         = walk_state != WALK_IDLE || begin_walk;
  assign walk_block   = current_block;
  assign walk_entry   = current_first;
  assign queue_pop    = (walk_state == WALK_LOAD && queue_count != 3'd0) ||
                        (issue && window_last && !block_final && queue_count != 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
    end else begin
      case (walk_state)
        WALK_IDLE:
          if (begin_walk) begin
            scanning      <= begin_scan;
            one_entry     <= begin_single;
            wide          <= !begin_scan && !begin_single;
            current_block <= block_next;
            block_final   <= begin_scan || last_block == begin_block;
            current_first <= begin_entry;
            current_left  <= scan_count;
            window_last   <= scan_count[INDEX_BITS:LANE_BITS+1] == '0 &&
                             scan_count[LANE_BITS:0] <= (LANE_BITS+1)'(LANES);
            if (begin_scan)
              walk_state <= WALK_ISSUE;
            else if (!empty)
              walk_state <= WALK_LOAD;
          end
        WALK_LOAD:
          if (queue_count != 3'd0) begin
            current_left <= (INDEX_BITS+1)'(queue[queue_read]);
            window_last  <= head_short;
            walk_state   <= WALK_ISSUE;
          end
        WALK_ISSUE:
          if (issue) begin
            current_first <= first_next[INDEX_BITS-1:0];
            if (window_last) begin
              current_block <= block_next;
              block_final   <= block_next == final_block;
              if (block_final)
                walk_state <= WALK_IDLE;
              else if (queue_count != 3'd0) begin
                current_left <= (INDEX_BITS+1)'(queue[queue_read]);
                window_last  <= head_short;
              end else
                walk_state <= WALK_LOAD;
            end else begin
              current_left <= current_left - window_size;
              window_last  <= left_short;
            end
          end
        default: walk_state <= WALK_IDLE;
      endcase
    end
  end

  // ------------------------------------------------------------------
  // Lane addresses
  // ------------------------------------------------------------------
  // Lane j holds the window entry at the base row when j is at or above the
  // start offset, and at the next row otherwise. In a wide window port A of
  // every lane reads the row after the base row, and port B reads the base
  // row at or above the offset and the row after port A's below it, so that
  // only port B needs an address a lane. In a scan the offset is always 0 and
  // port A reads the base row as port B. Otherwise port A carries the
  // registered write address of the pool, and its valid flags follow port
  // B's, so that a compaction entry reaches every tree.
  logic [ADDRESS_BITS-1:0] base, base_next, base_a;
  logic [LANES-1:0]        next_row;
  logic [LANES-1:0]        valid1, valid1_a;
  logic                    issue1;
  logic                    reading_a;
  logic [LANE_BITS-1:0]    offset;
  logic [ADDRESS_BITS-1:0] row;
  logic [LANES-1:0]        fill, leading;
  logic [2*LANES-1:0]      turned;
  logic                    full;

  assign offset    = current_first[LANE_BITS-1:0];
  assign row       = current_first[INDEX_BITS-1:LANE_BITS];
  assign reading_a = walk_state != WALK_IDLE && !one_entry;

  // Lane j takes window place (j - offset) mod LANES on its first row. The
  // places below the count are a mask rotated by the offset, which costs
  // fewer cells than a compare a lane.
  assign fill   = ~({LANES{1'b1}} << lane_count[LANE_BITS-1:0]);
  assign turned = {fill, fill} << offset;
  assign full   = lane_count[LANE_BITS+1:LANE_BITS] != 2'd0;
  assign leading = ~({LANES{1'b1}} << offset);

  // row + 1 + wide for port B, and row + wide or the write address for
  // port A
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ADDRESS_BITS:0] base_next_sum, base_a_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(ADDRESS_BITS)) next_row_sum (
    .a(row), .b(ADDRESS_BITS'(1)), .c('0), .select(wide), .carry(1'b1), .sum(base_next_sum));

  select_adder #(.WIDTH(ADDRESS_BITS)) port_a_row (
    .a('0), .b(row), .c(write_address), .select(reading_a), .carry(reading_a && wide), .sum(base_a_sum));

  always_ff @(posedge clk) begin
    issue1    <= issue && !reset;
    base      <= row;
    base_next <= base_next_sum[ADDRESS_BITS-1:0];
    base_a    <= base_a_sum[ADDRESS_BITS-1:0];
    for (int lane = 0; lane < LANES; lane++) begin
      logic below, first_place, second_place;
      below        = turned[LANES + lane];
      first_place  = full || below;
      second_place = lane_count[LANE_BITS+1] || (lane_count[LANE_BITS] && below);
      next_row[lane] <= leading[lane];
      valid1[lane]   <= wide && leading[lane] ? second_place : first_place;
      valid1_a[lane] <= wide && !leading[lane] ? second_place : first_place;
    end
  end

  always_comb
    for (int lane = 0; lane < LANES; lane++) begin
      address_b[lane*ADDRESS_BITS +: ADDRESS_BITS] = next_row[lane] ? base_next : base;
      address_a[lane*ADDRESS_BITS +: ADDRESS_BITS] = base_a;
    end

  // the valid lanes follow the address by a clock and meet the lane words
  // in the next register of the datapath
  always_ff @(posedge clk) begin
    lane_valid_b <= valid1;
    lane_valid_a <= valid1_a;
    lane_row     <= issue1 && !reset;
  end

  // ------------------------------------------------------------------
  // Row tags, aligned with the row results
  // ------------------------------------------------------------------
  logic [LATENCY-1:0] tag_issue;
  logic [LATENCY-1:0] tag_last;
  logic [LATENCY-1:0] tag_entry;

  always_ff @(posedge clk) begin
    if (reset)
      tag_issue <= '0;
    else
      tag_issue <= {tag_issue[LATENCY-2:0], issue && !scanning};
    tag_last  <= {tag_last[LATENCY-2:0], window_last};
    tag_entry <= {tag_entry[LATENCY-2:0], window_count != '0};
  end

  assign row_tag   = tag_issue[LATENCY-1];
  assign row_last  = tag_last[LATENCY-1];
  assign row_entry = tag_entry[LATENCY-1];

  // ------------------------------------------------------------------
  // Per-block sums
  // ------------------------------------------------------------------
  logic [15:0] sum_bytes;
  logic [5:0]  sum_passes;
  logic [15:0] total_bytes;
  logic [5:0]  total_passes;
  logic        row_mine;

  // a block has at most 46 passes and 65,535 bytes, so the sums never wrap
  assign row_mine     = row_tag && !one_entry;
  assign total_bytes  = sum_bytes + row_bytes;
  assign total_passes = sum_passes + row_passes;

  always_ff @(posedge clk) begin
    if (begin_walk || (row_mine && row_last)) begin
      sum_bytes  <= 16'd0;
      sum_passes <= 6'd0;
    end else if (row_mine) begin
      sum_bytes  <= total_bytes;
      sum_passes <= total_passes;
    end
  end

  // a compare step sets bit 27 when the walk's bytes exceed the limit
  limit_accumulator #(.WIDTH(27), .ADDEND(16)) body (
    .clk(clk), .clear(begin_walk), .add(row_mine), .compare(compare),
    .addend(row_bytes), .inverted_limit(inverted_limit), .total(body_bytes));

  // ------------------------------------------------------------------
  // Output FIFO towards the sizer
  // ------------------------------------------------------------------
  logic        output_empty;
  logic [21:0] output_head;
  logic        output_push;
  logic        output_take;
  logic [10:0] next_index;

  assign output_push = row_mine && row_last;

  walk_fifo #(.WIDTH(22), .DEPTH_LOG2(OUTPUT_LOG2)) outputs (
    .clk(clk), .reset(reset),
    .push(output_push), .push_data({total_passes, total_bytes}),
    .pop(output_pop), .head(output_head), .empty(output_empty));

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + {{OUTPUT_LOG2{1'b0}}, advance} - {{OUTPUT_LOG2{1'b0}}, output_pop};
  end

  assign output_take = !output_empty && (!block_valid || block_ready);
  assign output_pop  = output_take;

  // The block index counts the words taken, and in a compaction the blocks
  // whose last row has passed. A walk never starts beyond its range, so the
  // range flag follows from two equalities, and it is registered with the
  // word, so no compare follows the output register.
  logic reached, passed;
  logic at_low, at_high;

  // a walk's first block, or the next block index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] index_next;
  /* verilator lint_on UNUSEDSIGNAL */

  select_adder #(.WIDTH(11)) index_step (
    .a(11'd0), .b(begin_block), .c(next_index), .select(begin_walk), .carry(!begin_walk),
    .sum(index_next));

  assign at_low    = next_index == range_low;
  assign at_high   = next_index == range_high;
  assign row_block = next_index;

  always_ff @(posedge clk) begin
    if (reset)
      block_valid <= 1'b0;
    else if (output_take)
      block_valid <= 1'b1;
    else if (block_ready)
      block_valid <= 1'b0;
    if (begin_walk || output_take || (row_tag && row_last && one_entry))
      next_index <= index_next[10:0];
    if (begin_walk) begin
      reached <= 1'b0;
      passed  <= 1'b0;
    end else if (output_take) begin
      reached <= reached || at_low;
      passed  <= passed || at_high;
    end
    if (output_take) begin
      block_index    <= next_index;
      block_passes   <= output_head[21:16];
      block_bytes    <= output_head[15:0];
      block_last     <= next_index == final_block;
      block_in_range <= (reached || at_low) && !passed;
    end
  end

endmodule

// ============================================================================
// walk_fifo : first-word-fall-through FIFO in distributed RAM
// ============================================================================
module walk_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  logic [WIDTH-1:0]      storage [0:(1 << DEPTH_LOG2)-1];
  logic [DEPTH_LOG2:0]   write_pointer;
  logic [DEPTH_LOG2:0]   read_pointer;

  assign head  = storage[read_pointer[DEPTH_LOG2-1:0]];
  assign empty = write_pointer == read_pointer;

  always_ff @(posedge clk)
    if (push)
      storage[write_pointer[DEPTH_LOG2-1:0]] <= push_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop && !empty)
        read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
