// ----------------------------------------------------------------------------
// tb_accum_bank.sv : bank queue and accumulator bank unit test
// ----------------------------------------------------------------------------

module tb_accum_bank;
  import dfp_pkg::*;

  parameter int BANK = 0;

  localparam int WORDS = (COLUMNS - BANK + NUM_BANKS - 1) / NUM_BANKS;

  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic                 period;
    logic                 half;
    logic [7:0]           cos;
    logic [7:0]           sin;
  } event_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]                lane_valid;
  logic [LANES-1:0][1:0]           lane_bank;
  logic [LANES-1:0][WORD_BITS-1:0] lane_word;
  logic [LANES-1:0]                lane_period;
  logic [LANES-1:0]                lane_half;
  logic [LANES-1:0][7:0]           lane_cos;
  logic [LANES-1:0][7:0]           lane_sin;

  logic                 issue_valid;
  logic [WORD_BITS-1:0] issue_word;
  logic                 issue_period;
  logic                 issue_half;
  logic [7:0]           issue_cos;
  logic [7:0]           issue_sin;
  logic [2:0]           drop_count;
  logic [1:0]           queue_busy;
  logic [1:0]           bank_busy;

  logic        reclaim = 1'b0;
  logic        reclaim_half = 1'b0;
  logic        drain_start = 1'b0;
  logic        drain_half = 1'b0;
  logic        drain_done;
  logic        drain_valid;
  logic        drain_ready = 1'b0;
  logic [15:0] drain_re0;
  logic [15:0] drain_im0;
  logic [15:0] drain_re1;
  logic [15:0] drain_im1;
  logic        drain_overflow;
  logic        drain_lost;

  always #5 clk = ~clk;

  dfp_bank_queue #(.BANK_INDEX(BANK)) u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_valid   (lane_valid),
    .lane_bank    (lane_bank),
    .lane_word    (lane_word),
    .lane_period  (lane_period),
    .lane_half    (lane_half),
    .lane_cos     (lane_cos),
    .lane_sin     (lane_sin),
    .issue_valid  (issue_valid),
    .issue_word   (issue_word),
    .issue_period (issue_period),
    .issue_half   (issue_half),
    .issue_cos    (issue_cos),
    .issue_sin    (issue_sin),
    .drop_count   (drop_count),
    .busy         (queue_busy)
  );

  dfp_accum_bank #(.BANK_INDEX(BANK)) u_bank (
    .clk            (clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_word     (issue_word),
    .issue_period   (issue_period),
    .issue_half     (issue_half),
    .issue_cos      (issue_cos),
    .issue_sin      (issue_sin),
    .busy           (bank_busy),
    .reclaim        (reclaim),
    .reclaim_half   (reclaim_half),
    .drain_start    (drain_start),
    .drain_half     (drain_half),
    .drain_done     (drain_done),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_re0      (drain_re0),
    .drain_im0      (drain_im0),
    .drain_re1      (drain_re1),
    .drain_im1      (drain_im1),
    .drain_overflow (drain_overflow),
    .drain_lost     (drain_lost)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  event_t model_queue[LANES][$];
  int     model_last = LANES - 1;
  logic   expect_issue_valid = 1'b0;
  event_t expect_issue;
  int     expect_drops = 0;
  int     total_drops = 0;
  int     total_sent = 0;
  int     total_issued = 0;

  // Sums per half, period and word, clamped as the sketch is
  int     model_re[2][2][64];
  int     model_im[2][2][64];
  bit     model_overflow[2][64];

  function automatic int clamp(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int signed8(input logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int signed16(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  task automatic model_add(input event_t ev);
    int re;
    int im;
    re = model_re[ev.half][ev.period][ev.word] + signed8(ev.cos);
    im = model_im[ev.half][ev.period][ev.word] + signed8(ev.sin);
    if (re != clamp(re) || im != clamp(im)) model_overflow[ev.half][ev.word] = 1'b1;
    model_re[ev.half][ev.period][ev.word] = clamp(re);
    model_im[ev.half][ev.period][ev.word] = clamp(im);
  endtask

  task automatic model_clear(input int half);
    for (int word = 0; word < 64; word++) begin
      model_re[half][0][word] = 0;
      model_im[half][0][word] = 0;
      model_re[half][1][word] = 0;
      model_im[half][1][word] = 0;
      model_overflow[half][word] = 1'b0;
    end
  endtask

  // Queue rules, evaluated on the stimulus of the cycle that ends here
  always @(posedge clk) begin
    int     sizes[LANES];
    int     lane;
    event_t arriving;
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) sizes[l] = model_queue[l].size();
      expect_issue_valid = 1'b0;
      for (int offset = 1; offset <= LANES; offset++) begin
        lane = (model_last + offset) % LANES;
        if (!expect_issue_valid && sizes[lane] > 0) begin
          expect_issue_valid = 1'b1;
          expect_issue = model_queue[lane].pop_front();
          model_last = lane;
          model_add(expect_issue);
          total_issued++;
        end
      end
      expect_drops = 0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && lane_bank[l] == 2'(BANK)) begin
          total_sent++;
          arriving = '{word: lane_word[l], period: lane_period[l], half: lane_half[l], cos: lane_cos[l], sin: lane_sin[l]};
          if (sizes[l] == QUEUE_DEPTH) begin
            expect_drops++;
          end else begin
            model_queue[l].push_back(arriving);
          end
        end
      end
      total_drops += expect_drops;
    end
  end

  // Issue and drop checks, one cycle after the model step
  always @(negedge clk) begin
    if (rst_n) begin
      checks++;
      if (issue_valid !== expect_issue_valid) begin
        errors++;
        $display("ERROR %0t: issue_valid %b, expected %b", $time, issue_valid, expect_issue_valid);
      end else if (issue_valid && {issue_word, issue_period, issue_half, issue_cos, issue_sin} !== expect_issue) begin
        errors++;
        $display("ERROR %0t: issued word %0d period %0d, expected word %0d period %0d", $time,
                 issue_word, issue_period, expect_issue.word, expect_issue.period);
      end
      if (32'(drop_count) !== expect_drops) begin
        errors++;
        $display("ERROR %0t: drop_count %0d, expected %0d", $time, drop_count, expect_drops);
      end
    end
  end


  // ==========================================================================
  // Drain checker and consumer
  // ==========================================================================

  int  snapshot_re[2][64];
  int  snapshot_im[2][64];
  bit  snapshot_overflow[64];
  int  drain_received = 0;
  bit  drain_lost_seen = 1'b0;
  int  drain_lost_count = 0;
  int  drain_interval = 2 * NUM_BANKS;
  int  drain_wait = 0;
  int  drain_stalls = 0;
  bit  drain_hold = 1'b0;
  bit  drain_expect_lost = 1'b0;
  int  drain_done_count = 0;

  task automatic take_snapshot(input int half);
    for (int word = 0; word < 64; word++) begin
      for (int period = 0; period < 2; period++) begin
        snapshot_re[period][word] = model_re[half][period][word];
        snapshot_im[period][word] = model_im[half][period][word];
      end
      snapshot_overflow[word] = model_overflow[half][word];
    end
  endtask

  task automatic check_pixel(input int word);
    checks++;
    if (drain_lost) begin
      drain_lost_seen = 1'b1;
      drain_lost_count++;
      if (!drain_expect_lost) begin
        errors++;
        $display("ERROR %0t: word %0d delivered as lost", $time, word);
      end
    end else if (drain_lost_seen) begin
      errors++;
      $display("ERROR %0t: word %0d valid after a lost word", $time, word);
    end else if (signed16(drain_re0) != snapshot_re[0][word] || signed16(drain_im0) != snapshot_im[0][word]
              || signed16(drain_re1) != snapshot_re[1][word] || signed16(drain_im1) != snapshot_im[1][word]
              || drain_overflow != snapshot_overflow[word]) begin
      errors++;
      $display("ERROR %0t: word %0d got (%0d,%0d,%0d,%0d,%b) expected (%0d,%0d,%0d,%0d,%b)", $time, word,
               signed16(drain_re0), signed16(drain_im0), signed16(drain_re1), signed16(drain_im1), drain_overflow,
               snapshot_re[0][word], snapshot_im[0][word], snapshot_re[1][word], snapshot_im[1][word],
               snapshot_overflow[word]);
    end
  endtask

  // The consumer takes one pixel every drain_interval cycles, as the pixel
  // side does, and counts the cycles it had to wait for one.
  always @(negedge clk) begin
    drain_ready = 1'b0;
    if (drain_wait > 0) drain_wait--;
    if (!drain_hold && drain_wait == 0 && drain_received < WORDS) begin
      if (drain_valid) begin
        drain_ready = 1'b1;
        check_pixel(drain_received);
        drain_received++;
        drain_wait = drain_interval;
      end else if (drain_received > 0) begin
        drain_stalls++;
      end
    end
  end

  always @(posedge clk) begin
    if (drain_done) drain_done_count++;
  end

  // ==========================================================================
  // Coverage of the hazard paths
  // ==========================================================================

  int cover_redirect = 0;
  int cover_forward1 = 0;
  int cover_forward2 = 0;
  int cover_period_pair = 0;
  int cover_spill_read = 0;
  int cover_full_word = 0;

  always @(posedge clk) begin
    if (u_bank.issue_valid && u_bank.redirect) cover_redirect++;
    if (u_bank.add_valid && u_bank.add_use_forward1) cover_forward1++;
    if (u_bank.add_valid && u_bank.add_use_forward2) cover_forward2++;
    if (u_bank.add_valid && u_bank.read_valid && u_bank.add_addr[5:0] == u_bank.read_addr[5:0]
        && u_bank.add_addr[7] == u_bank.read_addr[7] && u_bank.add_sram != u_bank.read_sram) cover_period_pair++;
    if (u_bank.token_read && u_bank.token_addr[6]) cover_spill_read++;
    if (u_bank.token_emit && u_bank.parts_valid == 4'b1111 && u_bank.word_first) cover_full_word++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic clear_lanes();
    lane_valid  = '0;
    lane_bank   = '0;
    lane_word   = '0;
    lane_period = '0;
    lane_half   = '0;
    lane_cos    = '0;
    lane_sin    = '0;
  endtask

  task automatic put(input int lane, input int word, input int period, input int half, input int cos, input int sin);
    lane_valid[lane]  = 1'b1;
    lane_bank[lane]   = 2'(BANK);
    lane_word[lane]   = WORD_BITS'(word);
    lane_period[lane] = 1'(period);
    lane_half[lane]   = 1'(half);
    lane_cos[lane]    = 8'(cos);
    lane_sin[lane]    = 8'(sin);
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      clear_lanes();
    end
  endtask

  function automatic int small_value();
    return $urandom_range(254) - 127;
  endfunction

  // Random traffic on one half, each lane active with the given percentage
  task automatic random_traffic(input int half, input int cycles, input int percent);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if ($urandom_range(99) < percent) begin
          put(lane, $urandom_range(WORDS - 1), $urandom_range(1), half, small_value(), small_value());
          if ($urandom_range(7) == 0) lane_bank[lane] = 2'(BANK + 1);
        end
      end
      step();
    end
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 4) begin
      step();
      quiet = (queue_busy == 2'b00 && bank_busy == 2'b00 && !issue_valid) ? quiet + 1 : 0;
    end
  endtask

  task automatic start_drain(input int half);
    take_snapshot(half);
    drain_received = 0;
    drain_lost_seen = 1'b0;
    drain_lost_count = 0;
    drain_stalls = 0;
    drain_wait = 0;
    drain_expect_lost = 1'b0;
    drain_start = 1'b1;
    drain_half = 1'(half);
    @(negedge clk);
    drain_start = 1'b0;
  endtask

  task automatic do_reclaim(input int half);
    reclaim = 1'b1;
    reclaim_half = 1'(half);
    model_clear(half);
    @(negedge clk);
    reclaim = 1'b0;
  endtask

  task automatic finish_drain(input string name, input int stall_limit);
    int limit;
    limit = 0;
    while (drain_received < WORDS && limit < 20000) begin
      @(negedge clk);
      limit++;
    end
    checks++;
    if (drain_received != WORDS) begin
      errors++;
      $display("ERROR: %s drained %0d of %0d words", name, drain_received, WORDS);
    end
    if (drain_stalls > stall_limit) begin
      errors++;
      $display("ERROR: %s consumer waited %0d cycles", name, drain_stalls);
    end
    $display("%s: %0d words, consumer waited %0d cycles, %0d lost", name, drain_received, drain_stalls, drain_lost_count);

    // The last word is taken at the next edge, and the bank holds no other
    @(negedge clk);
    checks++;
    if (drain_valid) begin
      errors++;
      $display("ERROR %0t: %s: drain_valid high after the last word of the row", $time, name);
    end
  endtask

  // Events on both periods of one pixel, spaced by the given gap
  task automatic pixel_pattern(input int half, input int word, input int gap, input int count);
    for (int index = 0; index < count; index++) begin
      put(0, word, index % 2, half, small_value(), small_value());
      step(gap + 1);
    end
  endtask

  initial begin
    int drops_before;
    int done_before;
    int steal_word;

    clear_lanes();
    for (int half = 0; half < 2; half++) model_clear(half);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    step(2);
    checks++;
    if (drain_valid) begin
      errors++;
      $display("ERROR %0t: drain_valid high after reset", $time);
    end

    // First grant after reset goes to lane 0
    for (int lane = 0; lane < LANES; lane++) put(lane, 20 + lane, lane % 2, 0, lane + 1, -lane);
    step(8);

    // Forwarding across periods and spacing (half 0)
    for (int gap = 0; gap < 6; gap++) begin
      pixel_pattern(0, 5, gap, 12);
    end
    for (int index = 0; index < 40; index++) begin
      put(0, 6, $urandom_range(1), 0, small_value(), small_value());
      put(1, 6, $urandom_range(1), 0, small_value(), small_value());
      put(2, 6, $urandom_range(1), 0, small_value(), small_value());
      step($urandom_range(3));
    end

    // Four lanes on one bank: full queues and drops
    drops_before = total_drops;
    random_traffic(0, 200, 60);
    for (int cycle = 0; cycle < 30; cycle++) begin
      for (int lane = 0; lane < LANES; lane++) put(lane, $urandom_range(3), $urandom_range(1), 0, small_value(), small_value());
      step();
    end
    checks++;
    if (total_drops == drops_before) begin
      errors++;
      $display("ERROR: full queues dropped nothing");
    end
    random_traffic(0, 100, 20);
    wait_idle();

    // Drain half 0 while lane 0 sends columns 0, NB, 2NB on period 0 every cycle
    start_drain(0);
    drops_before = total_drops;
    done_before = drain_done_count;
    steal_word = 0;
    while (drain_received < WORDS) begin
      put(0, steal_word, 0, 1, small_value(), small_value());
      steal_word = (steal_word + 1) % 3;
      step();
    end
    checks++;
    if (total_drops != drops_before) begin
      errors++;
      $display("ERROR: %0d drops under the single-lane pattern", total_drops - drops_before);
    end
    finish_drain("drain during steal pattern", 0);
    checks++;
    if (drain_done_count != done_before + 1) begin
      errors++;
      $display("ERROR: drain_done pulsed %0d times", drain_done_count - done_before);
    end

    // Repeated drains of half 0 while half 1 takes random traffic on both periods
    for (int pass = 0; pass < 4; pass++) begin
      start_drain(0);
      fork
        random_traffic(1, 40 * NUM_BANKS, 25);
        finish_drain("repeated drain", 0);
      join
    end
    wait_idle();

    // Drain half 1, main and spill words merged, while half 0 restarts
    do_reclaim(0);
    start_drain(1);
    fork
      random_traffic(0, 100, 20);
      finish_drain("merged drain", 0);
    join
    wait_idle();

    // Saturation on each component (half 0 words 7 to 10)
    do_reclaim(1);
    for (int index = 0; index < 1200; index++) begin
      case (index % 4)
        0: put(0, 7, 0, 0, 127, -127);
        1: put(1, 8, 1, 0, -127, 127);
        2: put(2, 9, 1, 0, 100, 3);
        default: if (index < 800) put(3, 10, 0, 0, -50, 60);
      endcase
      step();
    end
    wait_idle();
    start_drain(0);
    finish_drain("saturation", 0);
    checks++;
    if (model_re[0][0][7] != 32767 || model_im[0][0][7] != -32768 || model_re[0][1][8] != -32768
        || model_im[0][1][8] != 32767 || !model_overflow[0][7] || model_overflow[0][10]) begin
      errors++;
      $display("ERROR: saturation case did not reach the limits");
    end

    // Saturation while the pixel is split into main and spill words
    do_reclaim(1);
    start_drain(0);
    fork
      begin
        for (int index = 0; index < 600; index++) begin
          if (index % 2 == 0) put(0, 2, 0, 1, 127, 127);
          else put(1, 3, 1, 1, -127, -127);
          step();
        end
      end
      finish_drain("drain during saturation", 0);
    join
    wait_idle();
    start_drain(1);
    finish_drain("split saturation", 0);

    // Row end while a drain is held up: the rest of the row is lost
    start_drain(1);
    done_before = drain_done_count;
    drain_hold = 1'b0;
    step(drain_interval * 3 + 2);
    drain_hold = 1'b1;
    step(30);
    drain_expect_lost = 1'b1;
    do_reclaim(1);
    drain_hold = 1'b0;
    finish_drain("lost drain", 0);
    checks++;
    if (drain_lost_count == 0 || drain_lost_count == WORDS || drain_done_count != done_before) begin
      errors++;
      $display("ERROR: lost drain gave %0d lost words and %0d done pulses", drain_lost_count,
               drain_done_count - done_before);
    end

    // Events after idle cycles on a new half
    for (int gap = 6; gap < 40; gap += 7) begin
      pixel_pattern(1, 11, gap, 6);
    end
    wait_idle();
    start_drain(1);
    finish_drain("after idle", 0);

    step(10);
    $display("coverage: %0d redirects, %0d forward1, %0d forward2, %0d period pairs, %0d spill reads, %0d four-part words",
             cover_redirect, cover_forward1, cover_forward2, cover_period_pair, cover_spill_read, cover_full_word);
    checks++;
    if (cover_redirect == 0 || cover_forward1 == 0 || cover_forward2 == 0 || cover_period_pair == 0
        || cover_spill_read == 0 || cover_full_word == 0) begin
      errors++;
      $display("ERROR: a hazard path was never exercised");
    end
    $display("tb_accum_bank: NUM_BANKS %0d, %0d events, %0d issued, %0d dropped, %0d checks, %0d errors",
             NUM_BANKS, total_sent, total_issued, total_drops, checks, errors);
    if (errors != 0) $fatal(1, "tb_accum_bank FAILED");
    $display("tb_accum_bank PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_accum_bank timed out");
  end

endmodule
