// ============================================================================
// slot_stream_tb.sv : packet stream through slot_fifo and packet writer
// ============================================================================

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
module slot_stream_tb;

  localparam logic [18:0] TABLE_BASE  = 19'd128;
  localparam logic [18:0] STREAM_BASE = 19'd412672;
  localparam int          FRAMES      = 3;
  localparam int          BURST       = 128;

  logic alloc_clock = 1'b0;
  logic mem_clock = 1'b0;
  logic reset = 1'b1;
  always #5 alloc_clock = !alloc_clock;
  always #4 mem_clock = !mem_clock;

  integer stall, plant;
  logic [31:0] random_state = 32'h1357_9BDF;

  function automatic logic [31:0] next_random(input logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  function automatic logic chance(input integer percent);
    random_state = next_random(random_state);
    return random_state[15:0] % 100 < percent[15:0];
  endfunction

  // word i of a region of a frame
  function automatic logic [31:0] word_of(input integer frame, input integer table_word, input integer index);
    return {frame[3:0], table_word[0], 27'(index * 32'h9E37_79B1)};
  endfunction

  integer stream_words [0:FRAMES-1];
  integer slot_of      [0:FRAMES-1];
  initial begin
    stream_words[0] = 1000; slot_of[0] = 3;
    stream_words[1] = 77;   slot_of[1] = 7;
    stream_words[2] = 2;    slot_of[2] = 11;
  end
  localparam int TABLE_WORDS = 291;

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------
  logic        source_valid = 1'b0, source_ready;
  logic [33:0] source_data = 34'd0;
  logic        fifo_valid, fifo_ready;
  logic [33:0] fifo_data;
  logic [3:0]  slot = 4'd0;
  logic        done, busy;
  logic        request_valid, request_ready = 1'b0;
  logic [22:0] request_address;
  logic [9:0]  request_length;
  logic        write_valid, write_ready = 1'b0;
  logic [31:0] write_data;

  slot_fifo #(.WIDTH(34), .DEPTH_LOG2(4)) stream (
    .write_clock(alloc_clock), .write_reset(reset), .write_clear(1'b0),
    .write_valid(source_valid), .write_ready(source_ready), .write_data(source_data),
    .write_fill(), .write_cleared(),
    .read_clock(mem_clock), .read_reset(reset), .read_clear(1'b0),
    .read_valid(fifo_valid), .read_ready(fifo_ready), .read_data(fifo_data), .read_cleared());

  slot_packet_writer writer (
    .clock(mem_clock), .reset(reset), .run(1'b1), .busy(busy), .slot(slot), .done(done),
    .fifo_valid(fifo_valid), .fifo_ready(fifo_ready), .fifo_data(fifo_data),
    .request_valid(request_valid), .request_ready(request_ready),
    .request_address(request_address), .request_length(request_length),
    .write_valid(write_valid), .write_ready(write_ready), .write_data(write_data));

  integer errors = 0;
  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("stream_tb: MISMATCH %s", text);
  endtask

  // ------------------------------------------------------------------
  // Source on the alloc clock: stream words, table words, frame end
  // ------------------------------------------------------------------
  integer frame = 0, sent = 0, current = 0, frames_done = 0;

  always @(posedge alloc_clock)
    if (!reset && source_valid && source_ready)
      sent <= sent + 1;

  always @(negedge alloc_clock) begin
    #1;
    if (!reset && frame < FRAMES && frames_done == frame) begin
      if (!source_valid || sent != current) begin
        current      = sent;
        source_valid = sent <= stream_words[frame] + TABLE_WORDS && !chance(stall);
        if (sent < stream_words[frame])
          source_data = {2'd0, word_of(frame, 0, sent)};
        else if (sent < stream_words[frame] + TABLE_WORDS)
          source_data = {2'd1, word_of(frame, 1, sent - stream_words[frame])};
        else
          source_data = {2'd2, 32'd0};
      end
    end else
      source_valid = 1'b0;
  end

  // ------------------------------------------------------------------
  // Memory port on the mem clock, with stalls
  // ------------------------------------------------------------------
  integer burst_left = 0, written = 0, bursts = 0, short_bursts = 0;
  logic [22:0] burst_address;

  always @(negedge mem_clock) begin
    #1;
    request_ready = 1'b0;
    write_ready   = burst_left != 0 && !chance(stall);
    if (!reset && burst_left == 0 && request_valid && !chance(stall)) begin
      if (request_length == 10'd0 || request_length > 10'(BURST) ||
          {1'b0, request_address[8:0]} + request_length > 10'd512)
        fail($sformatf("bad burst at %06x of %0d words", request_address, request_length));
      // a short burst must end its region
      if (request_length != 10'(BURST) &&
          (request_address[18:0] >= STREAM_BASE ?
             int'(request_address[18:0] - STREAM_BASE) + int'(request_length) != stream_words[frame] :
             int'(request_address[18:0]) - int'(TABLE_BASE) + int'(request_length) != TABLE_WORDS))
        fail($sformatf("short burst at %06x of %0d words", request_address, request_length));
      request_ready = 1'b1;
      bursts        = bursts + 1;
      if (request_length != 10'(BURST))
        short_bursts = short_bursts + 1;
      burst_address = request_address;
      burst_left    = int'(request_length);
    end
  end

  always @(posedge mem_clock)
    if (!reset) begin
      if (write_valid && write_ready) begin
        integer offset;
        logic [31:0] expected;
        if (burst_left == 0)
          fail("write word outside a burst");
        if (burst_address[22:19] != 4'(slot_of[frame]))
          fail($sformatf("frame %0d word written to slot %0d", frame, burst_address[22:19]));
        if (burst_address[18:0] >= STREAM_BASE) begin
          offset   = int'(burst_address[18:0] - STREAM_BASE);
          expected = word_of(frame, 0, offset);
          if (offset >= stream_words[frame])
            fail($sformatf("stream word %0d beyond the stream", offset));
        end else begin
          offset   = int'(burst_address[18:0]) - int'(TABLE_BASE);
          expected = word_of(frame, 1, offset);
          if (offset < 0 || offset >= TABLE_WORDS)
            fail($sformatf("word at %0d outside both regions", burst_address[18:0]));
        end
        if (plant != 0 && written == 40)
          expected = expected ^ 32'h10;
        if (write_data != expected)
          fail($sformatf("word at %06x is %08x, expected %08x", burst_address, write_data, expected));
        written       = written + 1;
        burst_address = burst_address + 23'd1;
        burst_left    = burst_left - 1;
      end
      if (done) begin
        if (written != stream_words[frame] + TABLE_WORDS || burst_left != 0)
          fail($sformatf("frame %0d done after %0d of %0d words", frame, written,
                         stream_words[frame] + TABLE_WORDS));
        written = 0;
        frames_done = frames_done + 1;
      end
    end

  // next frame after the done of the last one
  always @(posedge alloc_clock)
    if (!reset && frames_done == frame + 1 && frame < FRAMES) begin
      frame   <= frame + 1;
      sent    <= 0;
      current <= 0;
      if (frame + 1 < FRAMES)
        slot <= 4'(slot_of[frame + 1]);
    end

  initial begin
    if (!$value$plusargs("stall=%d", stall))
      stall = 0;
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    slot = 4'(slot_of[0]);
    repeat (4) @(posedge mem_clock);
    #1 reset = 1'b0;
    wait (frames_done == FRAMES || $time > 20_000_000);
    repeat (20) @(posedge mem_clock);
    if (frames_done != FRAMES)
      fail($sformatf("%0d of %0d frames done", frames_done, FRAMES));
    if (busy)
      fail("writer still busy");
    $display("stream_tb: %0d bursts, %0d shorter than %0d words", bursts, short_bursts, BURST);
    if (errors == 0)
      $display("stream_tb: PASS %0d frames", frames_done);
    else
      $display("stream_tb: FAIL %0d mismatches", errors);
    $finish;
  end

endmodule
