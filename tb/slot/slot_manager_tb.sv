// ============================================================================
// slot_manager_tb.sv : frame-number gaps and RTP restart flags
// ============================================================================

`timescale 1ns/1ps

/* verilator lint_off BLKSEQ */
module slot_manager_tb;

  localparam logic [3:0] MARK_START    = 4'd1;
  localparam logic [3:0] MARK_COMPLETE = 4'd2;
  localparam logic [3:0] MARK_ABORT    = 4'd3;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #4 clock = !clock;

  string  name;
  integer plant;

  // ------------------------------------------------------------------
  // Unit under test
  // ------------------------------------------------------------------
  logic [3:0]   marker_valid = 4'd0;
  logic [127:0] marker_data = 128'd0;
  logic [15:0]  link_slot;
  logic [3:0]   link_run = 4'hF;
  logic [3:0]   link_frozen;
  logic [3:0]   grant_valid, grant_ready = 4'hF;
  logic [15:0]  grant_slot;
  logic [43:0]  grant_blocks;
  logic [3:0]   done_valid = 4'd0;
  logic         alloc_run = 1'b1;
  logic         alloc_frozen;
  logic [3:0]   frame_valid, frame_ready = 4'd0;
  logic [15:0]  frame_slot;
  logic [3:0]   frame_restart;
  logic [3:0]   frame_done = 4'd0;
  logic [15:0]  done_slot = 16'd0;
  logic [3:0]   restart_held = 4'd0;
  logic [3:0]   dropped;

  slot_manager manager (
    .clock(clock), .reset(reset),
    .marker_valid(marker_valid), .marker_data(marker_data), .link_slot(link_slot),
    .link_run(link_run), .link_frozen(link_frozen),
    .grant_valid(grant_valid), .grant_ready(grant_ready), .grant_slot(grant_slot),
    .grant_blocks(grant_blocks), .done_valid(done_valid), .alloc_run(alloc_run),
    .alloc_frozen(alloc_frozen), .frame_valid(frame_valid), .frame_ready(frame_ready),
    .frame_slot(frame_slot), .frame_restart(frame_restart), .frame_done(frame_done),
    .done_slot(done_slot), .restart_held(restart_held), .dropped(dropped));

  // ------------------------------------------------------------------
  // Host stand-in
  // ------------------------------------------------------------------
  // The committed enable bit of each channel changes when a commit's copy
  // ends, and the enabling commits are counted modulo 1,024, as set word 0
  // carries them. A snapshot takes both. The count rises only when a
  // snapshot has taken it since it last rose.
  localparam int COUNT_WRAP = 1024;

  logic [3:0] enable = 4'h0;
  logic [9:0] enablings [0:3] = '{10'd0, 10'd0, 10'd0, 10'd0};
  logic [3:0] enablings_taken = 4'h0;
  logic [3:0] snapshot_enable = 4'h0;
  logic [9:0] snapshot_enablings [0:3] = '{10'd0, 10'd0, 10'd0, 10'd0};

  // ------------------------------------------------------------------
  // Allocator and assembler stand-ins
  // ------------------------------------------------------------------
  // A granted frame is done 8 clocks later, unless alloc_hold keeps it. The
  // assembler takes one ready frame at a time, logs its restart flag and
  // sends it in 8 clocks. The walker holds the restart flag of a frame it
  // has taken until its first datagram is built, 4 clocks later, and
  // send_hold keeps the frame unbuilt.
  integer drops [0:3];
  logic   restarts [0:3][0:63];
  integer taken [0:3];
  integer gap_pulse_last [0:3];
  integer closest [0:3];
  integer cycle = 0;
  logic [3:0] alloc_hold = 4'h0;
  logic [3:0] send_hold = 4'h0;

  initial
    for (int c = 0; c < 4; c++) begin
      drops[c] = 0;
      taken[c] = 0;
      gap_pulse_last[c] = -100000;
      closest[c] = 100000;
    end

  for (genvar c = 0; c < 4; c++) begin : stand_ins
    integer alloc_wait = 0;
    integer send_wait = 0;
    logic [3:0] sending;

    always @(posedge clock) begin
      done_valid[c] <= 1'b0;
      frame_done[c] <= 1'b0;
      frame_ready[c] <= 1'b0;
      if (reset) begin
        alloc_wait = 0;
        send_wait = 0;
        restart_held[c] <= 1'b0;
      end else begin
        if (grant_valid[c] && grant_ready[c])
          alloc_wait = 8;
        else if (alloc_wait > 1 && !(alloc_wait == 2 && alloc_hold[c]))
          alloc_wait = alloc_wait - 1;
        else if (alloc_wait == 1) begin
          alloc_wait = 0;
          done_valid[c] <= 1'b1;
        end
        if (!alloc_run)
          alloc_wait = 0;

        if (send_wait == 0 && frame_valid[c] && !frame_ready[c]) begin
          frame_ready[c] <= 1'b1;
          restart_held[c] <= frame_restart[c];
          sending = frame_slot[4*c +: 4];
          restarts[c][taken[c] % 64] = frame_restart[c];
          taken[c] = taken[c] + 1;
          send_wait = 8;
        end else if (send_wait > 1 && !(send_wait == 5 && send_hold[c])) begin
          if (send_wait == 5)
            restart_held[c] <= 1'b0;
          send_wait = send_wait - 1;
        end else if (send_wait == 1) begin
          send_wait = 0;
          frame_done[c] <= 1'b1;
          done_slot[4*c +: 4] <= sending;
        end

        if (dropped[c]) begin
          drops[c] = drops[c] + 1;
          if (cycle - gap_pulse_last[c] < closest[c])
            closest[c] = cycle - gap_pulse_last[c];
          gap_pulse_last[c] = cycle;
        end
      end
    end
  end

  always @(posedge clock)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // Stimulus
  // ------------------------------------------------------------------
  task automatic marker(input integer c, input logic [3:0] kind, input logic [27:0] low);
    @(negedge clock);
    marker_valid[c] = 1'b1;
    marker_data[32*c +: 32] = {kind, low};
    @(negedge clock);
    marker_valid[c] = 1'b0;
  endtask

  // snapshot of the committed set at a frame start
  task automatic snapshot(input integer c);
    snapshot_enable[c]    = enable[c];
    snapshot_enablings[c] = enablings[c];
    enablings_taken[c]    = 1'b1;
  endtask

  // The end marker carries the enable bit and the enabling count of the
  // frame's own snapshot.
  task automatic complete_frame(input integer c);
    marker(c, MARK_COMPLETE, {snapshot_enable[c], snapshot_enablings[c], 17'd5});
  endtask

  // one frame on a channel, its snapshot taken as its start marker arrives
  task automatic frame(input integer c, input logic [31:0] number);
    snapshot(c);
    marker(c, MARK_START, number[27:0]);
    repeat (20) @(negedge clock);
    complete_frame(c);
    repeat (60) @(negedge clock);
  endtask

  task automatic aborted(input integer c, input logic [31:0] number);
    snapshot(c);
    marker(c, MARK_START, number[27:0]);
    repeat (20) @(negedge clock);
    marker(c, MARK_ABORT, {snapshot_enable[c], snapshot_enablings[c], 17'd0});
    repeat (20) @(negedge clock);
  endtask

  // end of a commit's copy, then the time a host takes for its next write
  task automatic copy_end(input integer c, input logic value);
    @(negedge clock);
    if (value && !enable[c] && enablings_taken[c]) begin
      enablings[c]       = enablings[c] + 10'd1;
      enablings_taken[c] = 1'b0;
    end
    enable[c] = value;
  endtask

  task automatic commit(input integer c, input logic value);
    copy_end(c, value);
    repeat (640) @(negedge clock);
  endtask

  task automatic enable_all();
    for (int c = 0; c < 4; c++)
      commit(c, 1'b1);
  endtask

  task automatic link_reset(input integer c, input integer clocks);
    @(negedge clock);
    link_run[c] = 1'b0;
    repeat (clocks) @(negedge clock);
    link_run[c] = 1'b1;
    repeat (4) @(negedge clock);
  endtask

  task automatic mem_reset();
    @(negedge clock);
    reset = 1'b1;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    for (int c = 0; c < 4; c++)
      drops[c] = 0;
    repeat (4) @(negedge clock);
  endtask

  task automatic stop_alloc();
    @(negedge clock);
    alloc_run = 1'b0;
    repeat (4) @(negedge clock);
    alloc_run = 1'b1;
    repeat (4) @(negedge clock);
  endtask

  // the gap count is paced, so wait for it to drain
  task automatic settle();
    repeat (40_000) @(negedge clock);
  endtask

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------
  integer errors = 0;

  task automatic expect_drops(input integer c, input integer count);
    if (drops[c] != count + plant) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH channel %0d dropped %0d, expected %0d", c, drops[c], count + plant);
    end
  endtask

  task automatic expect_restart(input integer c, input integer index, input logic value);
    if (taken[c] <= index) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH channel %0d sent %0d frames, frame %0d missing", c, taken[c], index);
    end else if (restarts[c][index] != (value ^ (plant != 0))) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH channel %0d frame %0d restart %0d, expected %0d", c, index,
               restarts[c][index], value ^ (plant != 0));
    end
  endtask

  // ------------------------------------------------------------------
  // Cases
  // ------------------------------------------------------------------
  task automatic gaps();
    // frame numbers 10, 11, 12 + g, 13 + g, 4, 5 on channels 0 to 2 with g
    // 1 to 3, and numbers that rise by one on channel 3
    for (int g = 1; g <= 3; g++) begin
      frame(g - 1, 10);
      frame(g - 1, 11);
      frame(g - 1, 12 + g);
      frame(g - 1, 13 + g);
      frame(g - 1, 4);
      frame(g - 1, 5);
    end
    for (int k = 0; k < 6; k++)
      frame(3, 32'h100 + k);
    settle();
    for (int c = 0; c < 3; c++)
      expect_drops(c, c + 1);
    expect_drops(3, 0);
  endtask

  task automatic link_held();
    // frame n + 1 is sent while the link is held in reset
    frame(0, 40);
    link_reset(0, 200);
    frame(0, 42);
    frame(0, 43);
    settle();
    expect_drops(0, 1);
  endtask

  task automatic wrap();
    // frame numbers wrap at 2^28 in the marker, a repeat and a fall are no gap
    frame(1, 32'h0FFF_FFFE);
    frame(1, 32'h1000_0001);
    frame(1, 32'h1000_0001);
    frame(1, 32'h0FFF_FFF0);
    frame(1, 32'h0FFF_FFF1);
    settle();
    expect_drops(1, 2);
  endtask

  task automatic dropped_frames();
    // an aborted frame and a gap after it count once each
    frame(2, 100);
    aborted(2, 101);
    frame(2, 104);
    settle();
    expect_drops(2, 3);
  endtask

  task automatic long_gap();
    // a gap of 40 frames is counted in full but paced below 16 a sweep
    frame(0, 7);
    frame(0, 48);
    repeat (8_000) @(negedge clock);
    if (drops[0] >= 16) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH %0d drops within 8,000 clocks", drops[0]);
    end
    repeat (50_000) @(negedge clock);
    expect_drops(0, 40);
    if (closest[0] < 1024) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH drop pulses %0d clocks apart", closest[0]);
    end
  endtask

  task automatic after_reset();
    // no reference after a mem reset, the next frame sets it
    frame(3, 20);
    mem_reset();
    frame(3, 30);
    frame(3, 31);
    frame(3, 33);
    settle();
    expect_drops(3, 1);
  endtask

  task automatic reenable();
    // a disable and a re-enable with no frame between restart the sequence
    frame(0, 1);
    frame(0, 2);
    commit(0, 1'b0);
    commit(0, 1'b1);
    frame(0, 3);
    frame(0, 4);
    settle();
    expect_restart(0, 0, 1'b1);
    expect_restart(0, 1, 1'b0);
    expect_restart(0, 2, 1'b1);
    expect_restart(0, 3, 1'b0);
  endtask

  task automatic disable_in_frame();
    // a disable and a re-enable during a frame's fill apply to the next
    // frame, a disabled frame is not sent, and a mem reset restarts nothing
    frame(1, 1);
    snapshot(1);
    marker(1, MARK_START, 28'd2);
    commit(1, 1'b0);
    commit(1, 1'b1);
    complete_frame(1);
    repeat (60) @(negedge clock);
    frame(1, 3);
    commit(1, 1'b0);
    frame(1, 4);
    commit(1, 1'b1);
    frame(1, 5);
    mem_reset();
    frame(1, 6);
    settle();
    expect_restart(1, 0, 1'b1);
    expect_restart(1, 1, 1'b0);
    expect_restart(1, 2, 1'b1);
    expect_restart(1, 3, 1'b1);
    expect_restart(1, 4, 1'b0);
  endtask

  task automatic disable_before_abort();
    // the restart waits for the first complete frame after a disable
    frame(2, 1);
    commit(2, 1'b0);
    commit(2, 1'b1);
    aborted(2, 2);
    frame(2, 3);
    frame(2, 4);
    settle();
    expect_restart(2, 0, 1'b1);
    expect_restart(2, 1, 1'b1);
    expect_restart(2, 2, 1'b0);
  endtask

  task automatic late_copy();
    // The copy of an enabling commit ends after the start marker of a frame
    // whose snapshot waited for it. That frame restarts the sequence and the
    // next one goes on, after power-up on channels 0 and 1 and after a
    // disable on channel 2.
    commit(2, 1'b1);
    frame(2, 1);
    commit(2, 1'b0);
    for (int c = 0; c < 3; c++) begin
      marker(c, MARK_START, 28'd10);
      repeat (30) @(negedge clock);
      copy_end(c, 1'b1);
      snapshot(c);
      repeat (30) @(negedge clock);
      complete_frame(c);
      repeat (60) @(negedge clock);
      frame(c, 11);
      frame(c, 12);
    end
    settle();
    for (int c = 0; c < 2; c++) begin
      expect_restart(c, 0, 1'b1);
      expect_restart(c, 1, 1'b0);
      expect_restart(c, 2, 1'b0);
    end
    expect_restart(2, 0, 1'b1);
    expect_restart(2, 1, 1'b1);
    expect_restart(2, 2, 1'b0);
    expect_restart(2, 3, 1'b0);
  endtask

  task automatic queued_start();
    // A start marker that waits in the link FIFO across a disable and a
    // re-enable belongs to a snapshot taken before them, so its frame goes
    // on and the next one restarts.
    frame(3, 1);
    snapshot(3);
    commit(3, 1'b0);
    commit(3, 1'b1);
    marker(3, MARK_START, 28'd2);
    repeat (20) @(negedge clock);
    complete_frame(3);
    repeat (60) @(negedge clock);
    frame(3, 3);
    frame(3, 4);
    settle();
    expect_restart(3, 0, 1'b1);
    expect_restart(3, 1, 1'b0);
    expect_restart(3, 2, 1'b1);
    expect_restart(3, 3, 1'b0);
  endtask

  task automatic lost_before_sending();
    // The first frame after a re-enable is lost in a mem reset while it
    // allocates, so the frame after it restarts the sequence.
    frame(0, 1);
    commit(0, 1'b0);
    commit(0, 1'b1);
    snapshot(0);
    marker(0, MARK_START, 28'd2);
    repeat (20) @(negedge clock);
    complete_frame(0);
    repeat (2) @(negedge clock);
    mem_reset();
    frame(0, 3);
    frame(0, 4);
    settle();
    expect_restart(0, 0, 1'b1);
    expect_restart(0, 1, 1'b1);
    expect_restart(0, 2, 1'b0);
  endtask

  // The host stand-in's count must have moved as the case intends, or the
  // case does not reach its condition.
  task automatic expect_count(input integer c, input logic [9:0] count);
    if (enablings[c] != count) begin
      errors = errors + 1;
      $display("manager_tb: MISMATCH channel %0d count %0d after the toggles, expected %0d",
               c, enablings[c], count);
    end
  endtask

  task automatic wrap_disabled();
    // A full wrap of re-enables, each after a disabled frame whose snapshot
    // took the count, brings the count back to that of the first frame, and
    // the next frame still restarts.
    logic [9:0] first;
    frame(0, 1);
    first = enablings[0];
    for (int k = 0; k < COUNT_WRAP; k++) begin
      commit(0, 1'b0);
      frame(0, 2 + k);
      commit(0, 1'b1);
    end
    frame(0, 2 + COUNT_WRAP);
    frame(0, 3 + COUNT_WRAP);
    settle();
    expect_count(0, first);
    expect_restart(0, 0, 1'b1);
    expect_restart(0, 1, 1'b1);
    expect_restart(0, 2, 1'b0);
  endtask

  task automatic wrap_aborted();
    // A full wrap of re-enables, each followed by an aborted frame, and the
    // next complete frame takes the restart that the aborts carried.
    logic [9:0] first;
    frame(1, 1);
    first = enablings[1];
    for (int k = 0; k < COUNT_WRAP; k++) begin
      commit(1, 1'b0);
      commit(1, 1'b1);
      aborted(1, 2 + k);
    end
    frame(1, 2 + COUNT_WRAP);
    frame(1, 3 + COUNT_WRAP);
    settle();
    expect_count(1, first);
    expect_restart(1, 0, 1'b1);
    expect_restart(1, 1, 1'b1);
    expect_restart(1, 2, 1'b0);
  endtask

  task automatic lost_in_fill();
    // Sixteen frames, each after a re-enable and with its snapshot taken,
    // are lost in FILL when the link crossing stops, so no end marker passes
    // their flags on. The next marker is sixteen steps from the last, and
    // its frame must restart.
    logic [9:0] first;
    frame(1, 1);
    first = enablings[1];
    for (int k = 0; k < 16; k++) begin
      commit(1, 1'b0);
      commit(1, 1'b1);
      snapshot(1);
      marker(1, MARK_START, 28'(2 + k));
      repeat (20) @(negedge clock);
      link_reset(1, 20);
    end
    frame(1, 18);
    frame(1, 19);
    settle();
    expect_count(1, first + 10'd16);
    expect_restart(1, 0, 1'b1);
    expect_restart(1, 1, 1'b1);
    expect_restart(1, 2, 1'b0);
  endtask

  task automatic alloc_drop();
    // A flagged frame dropped in ALLOC hands its flag to the newer full
    // frame, and with no full frame to the next complete one.
    frame(2, 1);
    commit(2, 1'b0);
    commit(2, 1'b1);
    alloc_hold[2] = 1'b1;
    frame(2, 2);
    frame(2, 3);
    stop_alloc();
    alloc_hold[2] = 1'b0;
    repeat (60) @(negedge clock);
    commit(2, 1'b0);
    commit(2, 1'b1);
    alloc_hold[2] = 1'b1;
    frame(2, 4);
    stop_alloc();
    alloc_hold[2] = 1'b0;
    frame(2, 5);
    frame(2, 6);
    settle();
    expect_restart(2, 0, 1'b1);
    expect_restart(2, 1, 1'b1);
    expect_restart(2, 2, 1'b1);
    expect_restart(2, 3, 1'b0);
  endtask

  task automatic discard_carry();
    // Three frames fill the slots, and the frame after a re-enable goes to
    // the discard slot. Its flag waits for the next kept frame.
    frame(3, 1);
    alloc_hold[3] = 1'b1;
    send_hold[3]  = 1'b1;
    frame(3, 2);
    frame(3, 3);
    frame(3, 4);
    commit(3, 1'b0);
    commit(3, 1'b1);
    frame(3, 5);
    alloc_hold[3] = 1'b0;
    send_hold[3]  = 1'b0;
    repeat (200) @(negedge clock);
    frame(3, 6);
    frame(3, 7);
    settle();
    expect_restart(3, 0, 1'b1);
    for (int k = 1; k < 4; k++)
      expect_restart(3, k, 1'b0);
    expect_restart(3, 4, 1'b1);
    expect_restart(3, 5, 1'b0);
  endtask

  task automatic reset_in_slot();
    // After a full wrap of re-enables with disabled frames between, the
    // flagged frame is lost in a mem reset while it allocates, and the next
    // frame restarts.
    frame(3, 1);
    for (int k = 0; k < COUNT_WRAP; k++) begin
      commit(3, 1'b0);
      frame(3, 2 + k);
      commit(3, 1'b1);
    end
    alloc_hold[3] = 1'b1;
    frame(3, 2 + COUNT_WRAP);
    mem_reset();
    alloc_hold[3] = 1'b0;
    frame(3, 3 + COUNT_WRAP);
    frame(3, 4 + COUNT_WRAP);
    settle();
    expect_restart(3, 0, 1'b1);
    expect_restart(3, 1, 1'b1);
    expect_restart(3, 2, 1'b0);
  endtask

  task automatic reset_in_walker();
    // A flagged frame that the assembler has taken is lost in a mem reset
    // before its first datagram is built, and the next frame restarts.
    frame(0, 1);
    commit(0, 1'b0);
    commit(0, 1'b1);
    send_hold[0] = 1'b1;
    frame(0, 2);
    mem_reset();
    send_hold[0] = 1'b0;
    frame(0, 3);
    frame(0, 4);
    settle();
    expect_restart(0, 0, 1'b1);
    expect_restart(0, 1, 1'b1);
    expect_restart(0, 2, 1'b1);
    expect_restart(0, 3, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("case=%s", name))
      name = "gaps";
    if (!$value$plusargs("plant=%d", plant))
      plant = 0;
    repeat (4) @(negedge clock);
    reset = 1'b0;
    repeat (4) @(negedge clock);
    if (name != "late_copy")
      enable_all();
    case (name)
      "gaps":                 gaps();
      "link_held":            link_held();
      "wrap":                 wrap();
      "dropped_frames":       dropped_frames();
      "long_gap":             long_gap();
      "after_reset":          after_reset();
      "reenable":             reenable();
      "disable_in_frame":     disable_in_frame();
      "disable_before_abort": disable_before_abort();
      "late_copy":            late_copy();
      "queued_start":         queued_start();
      "lost_before_sending":  lost_before_sending();
      "wrap_disabled":        wrap_disabled();
      "wrap_aborted":         wrap_aborted();
      "lost_in_fill":         lost_in_fill();
      "alloc_drop":           alloc_drop();
      "discard_carry":        discard_carry();
      "reset_in_slot":        reset_in_slot();
      "reset_in_walker":      reset_in_walker();
      default: begin
        errors = errors + 1;
        $display("manager_tb: FAIL no case %s", name);
      end
    endcase
    if (errors == 0)
      $display("manager_tb: PASS %s", name);
    else
      $display("manager_tb: FAIL %s, %0d mismatches", name, errors);
    $finish;
  end

endmodule
