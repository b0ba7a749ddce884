// ----------------------------------------------------------------------------
// tb_event_side.sv : lanes, queues, banks and row control together
// ----------------------------------------------------------------------------

module tb_event_side;
  import dfp_pkg::*;

  localparam real PI = 3.14159265358979323846;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic [LANES-1:0]                  tdc_valid = '0;
  logic [LANES-1:0][COLUMN_BITS-1:0] tdc_column = '0;
  logic [LANES-1:0][TIME_BITS-1:0]   tdc_time = '0;
  logic [LANES-1:0]                  tdc_period = '0;
  logic                              tdc_row_start = 1'b0;
  logic                              tdc_row_end = 1'b0;
  logic [ROW_BITS-1:0]               tdc_row = '0;
  logic [19:0]                       cfg_recip0 = '0;
  logic [19:0]                       cfg_recip1 = '0;

  logic                              event_accept;
  logic                              event_half;
  logic [19:0]                       row_recip0;
  logic [19:0]                       row_recip1;

  logic [LANES-1:0]                  ev_valid;
  logic [LANES-1:0][1:0]             ev_bank;
  logic [LANES-1:0][WORD_BITS-1:0]   ev_word;
  logic [LANES-1:0]                  ev_period;
  logic [LANES-1:0]                  ev_half;
  logic [LANES-1:0][7:0]             ev_cos;
  logic [LANES-1:0][7:0]             ev_sin;
  logic [LANES-1:0][1:0]             lane_busy;

  logic [NUM_BANKS-1:0]              issue_valid;
  logic [NUM_BANKS-1:0][WORD_BITS-1:0] issue_word;
  logic [NUM_BANKS-1:0]              issue_period;
  logic [NUM_BANKS-1:0]              issue_half;
  logic [NUM_BANKS-1:0][7:0]         issue_cos;
  logic [NUM_BANKS-1:0][7:0]         issue_sin;
  logic [NUM_BANKS-1:0][2:0]         drop_count;
  logic [NUM_BANKS-1:0][1:0]         queue_busy;
  logic [NUM_BANKS-1:0][1:0]         bank_busy;

  logic                              reclaim;
  logic                              reclaim_half;
  logic                              drain_start;
  logic                              drain_half;
  logic [NUM_BANKS-1:0]              drain_done;
  logic [NUM_BANKS-1:0]              drain_valid;
  logic [NUM_BANKS-1:0]              drain_ready = '0;
  logic [NUM_BANKS-1:0][15:0]        drain_re0;
  logic [NUM_BANKS-1:0][15:0]        drain_im0;
  logic [NUM_BANKS-1:0][15:0]        drain_re1;
  logic [NUM_BANKS-1:0][15:0]        drain_im1;
  logic [NUM_BANKS-1:0]              drain_overflow;
  logic [NUM_BANKS-1:0]              drain_lost;

  logic                              pass_start;
  logic [ROW_BITS-1:0]               pass_row;
  logic                              pass_flush;
  logic                              pass_idle = 1'b1;
  logic                              overrun_pulse;

  always #5 clk = ~clk;

  dfp_row_ctrl u_row_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdc_row_start (tdc_row_start),
    .tdc_row_end   (tdc_row_end),
    .tdc_row       (tdc_row),
    .cfg_recip0    (cfg_recip0),
    .cfg_recip1    (cfg_recip1),
    .event_accept  (event_accept),
    .event_half    (event_half),
    .row_recip0    (row_recip0),
    .row_recip1    (row_recip1),
    .lane_busy     (lane_busy),
    .queue_busy    (queue_busy),
    .bank_busy     (bank_busy),
    .reclaim       (reclaim),
    .reclaim_half  (reclaim_half),
    .drain_start   (drain_start),
    .drain_half    (drain_half),
    .drain_done    (drain_done),
    .pass_start    (pass_start),
    .pass_row      (pass_row),
    .pass_flush    (pass_flush),
    .pass_idle     (pass_idle),
    .overrun_pulse (overrun_pulse)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    dfp_event_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .tdc_valid    (tdc_valid[lane]),
      .tdc_column   (tdc_column[lane]),
      .tdc_time     (tdc_time[lane]),
      .tdc_period   (tdc_period[lane]),
      .event_accept (event_accept),
      .event_half   (event_half),
      .row_recip0   (row_recip0),
      .row_recip1   (row_recip1),
      .ev_valid     (ev_valid[lane]),
      .ev_bank      (ev_bank[lane]),
      .ev_word      (ev_word[lane]),
      .ev_period    (ev_period[lane]),
      .ev_half      (ev_half[lane]),
      .ev_cos       (ev_cos[lane]),
      .ev_sin       (ev_sin[lane]),
      .busy         (lane_busy[lane])
    );
  end

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : g_bank
    dfp_bank_queue #(.BANK_INDEX(bank)) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .lane_valid   (ev_valid),
      .lane_bank    (ev_bank),
      .lane_word    (ev_word),
      .lane_period  (ev_period),
      .lane_half    (ev_half),
      .lane_cos     (ev_cos),
      .lane_sin     (ev_sin),
      .issue_valid  (issue_valid[bank]),
      .issue_word   (issue_word[bank]),
      .issue_period (issue_period[bank]),
      .issue_half   (issue_half[bank]),
      .issue_cos    (issue_cos[bank]),
      .issue_sin    (issue_sin[bank]),
      .drop_count   (drop_count[bank]),
      .busy         (queue_busy[bank])
    );

    dfp_accum_bank #(.BANK_INDEX(bank)) u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .issue_valid    (issue_valid[bank]),
      .issue_word     (issue_word[bank]),
      .issue_period   (issue_period[bank]),
      .issue_half     (issue_half[bank]),
      .issue_cos      (issue_cos[bank]),
      .issue_sin      (issue_sin[bank]),
      .busy           (bank_busy[bank]),
      .reclaim        (reclaim),
      .reclaim_half   (reclaim_half),
      .drain_start    (drain_start),
      .drain_half     (drain_half),
      .drain_done     (drain_done[bank]),
      .drain_valid    (drain_valid[bank]),
      .drain_ready    (drain_ready[bank]),
      .drain_re0      (drain_re0[bank]),
      .drain_im0      (drain_im0[bank]),
      .drain_re1      (drain_re1[bank]),
      .drain_im1      (drain_im1[bank]),
      .drain_overflow (drain_overflow[bank]),
      .drain_lost     (drain_lost[bank])
    );
  end

  // ==========================================================================
  // Reference model of rows
  // ==========================================================================

  int errors = 0;
  int checks = 0;
  int quarter[257];

  // Closed rows waiting for their pass, oldest first
  typedef struct {
    int row;
    int re[2][COLUMNS];
    int im[2][COLUMNS];
    bit overflow[COLUMNS];
    int sent[COLUMNS];
    bit constant;
    int end_time;
  } row_t;

  row_t closed_rows[$];
  row_t open_sums;
  bit   model_open = 1'b0;
  int   model_recip[2];
  int   events_sent = 0;
  int   events_ignored = 0;
  int   drops_total = 0;
  int   overruns_total = 0;

  function automatic int sine_of(input int phase);
    int index;
    index = phase % 256;
    case (phase / 256)
      0: return quarter[index];
      1: return quarter[256 - index];
      2: return -quarter[index];
      default: return -quarter[256 - index];
    endcase
  endfunction

  function automatic int clamp(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  // Row rules and accumulation, on the pins of the cycle that ends here
  always @(posedge clk) begin
    longint product;
    int     phase;
    int     column;
    int     period;
    bit     accept_start;
    bit     accept_end;
    if (rst_n) begin
      accept_start = tdc_row_start && !tdc_row_end && !model_open;
      accept_end   = tdc_row_end && model_open;
      if (accept_start) begin
        model_open = 1'b1;
        open_sums.row = int'(tdc_row);
        open_sums.constant = 1'b0;
        for (int x = 0; x < COLUMNS; x++) begin
          for (int p = 0; p < 2; p++) begin
            open_sums.re[p][x] = 0;
            open_sums.im[p][x] = 0;
          end
          open_sums.overflow[x] = 1'b0;
          open_sums.sent[x] = 0;
        end
        model_recip[0] = int'(cfg_recip0);
        model_recip[1] = int'(cfg_recip1);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (tdc_valid[lane]) begin
          if (model_open) begin
            column = int'(tdc_column[lane]);
            period = int'(tdc_period[lane]);
            product = longint'(tdc_time[lane]) * longint'(model_recip[period]);
            phase = int'((product >> 16) % 1024);
            open_sums.re[period][column] = open_sums.re[period][column] + sine_of((phase + 256) % 1024);
            open_sums.im[period][column] = open_sums.im[period][column] + sine_of(phase);
            if (open_sums.re[period][column] != clamp(open_sums.re[period][column])
                || open_sums.im[period][column] != clamp(open_sums.im[period][column])) begin
              open_sums.overflow[column] = 1'b1;
            end
            open_sums.sent[column]++;
            events_sent++;
          end else begin
            events_ignored++;
          end
        end
      end
      if (accept_end) begin
        model_open = 1'b0;
        open_sums.end_time = int'($time / 10);
        closed_rows.push_back(open_sums);
      end
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < NUM_BANKS; bank++) drops_total += int'(drop_count[bank]);
    if (overrun_pulse) overruns_total++;
  end

  // ==========================================================================
  // Pixel side stand-in
  // ==========================================================================

  row_t pass_sums;
  bit   passing = 1'b0;
  bit   pass_is_flush = 1'b0;
  int   pass_column = 0;
  int   pass_wait = 0;
  int   flush_wait = 0;
  bit   consumer_hold = 1'b0;
  int   passes_run = 0;
  int   passes_flush = 0;
  int   passes_dropped = 0;
  int   pass_rows[$];
  int   lost_pixels = 0;
  int   lost_pixels_pass = 0;
  bit   bank_lost[NUM_BANKS];
  int   constant_total = 0;
  int   first_pixel_delay = 0;
  int   worst_first_pixel = 0;

  // pass_idle falls at the edge that takes pass_start and rises once the
  // pass has taken every pixel (or, for a flush pass, after a fixed time)
  always @(posedge clk) begin
    if (pass_start) begin
      pass_idle <= 1'b0;
      passing = 1'b1;
      pass_is_flush = pass_flush;
      pass_column = 0;
      pass_wait = 0;
      flush_wait = 40;
      lost_pixels_pass = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) bank_lost[bank] = 1'b0;
      pass_rows.push_back(pass_flush ? -1 : int'(pass_row));
      passes_run++;
      if (pass_flush) begin
        passes_flush++;
        checks++;
        if (pass_row != ROW_BITS'(ROWS)) begin
          errors++;
          $display("ERROR %0t: flush pass with row %0d", $time, pass_row);
        end
      end else begin
        while (closed_rows.size() > 0 && closed_rows[0].row != int'(pass_row)) begin
          void'(closed_rows.pop_front());
          passes_dropped++;
        end
        checks++;
        if (closed_rows.size() == 0) begin
          errors++;
          $display("ERROR %0t: pass of row %0d that never closed", $time, pass_row);
        end else begin
          pass_sums = closed_rows.pop_front();
        end
      end
    end else if (passing && pass_is_flush) begin
      if (flush_wait > 0) begin
        flush_wait--;
      end else begin
        passing = 1'b0;
        pass_idle <= 1'b1;
      end
    end else if (passing && pass_column == COLUMNS) begin
      passing = 1'b0;
      pass_idle <= 1'b1;
    end
  end

  task automatic check_pixel(input int bank, input int column);
    checks++;
    if (pass_column == 0) begin
      first_pixel_delay = int'($time / 10) - pass_sums.end_time;
      if (first_pixel_delay > worst_first_pixel && !consumer_hold) worst_first_pixel = first_pixel_delay;
    end
    if (drain_lost[bank]) begin
      bank_lost[bank] = 1'b1;
      lost_pixels++;
      lost_pixels_pass++;
    end else if (bank_lost[bank]) begin
      errors++;
      $display("ERROR %0t: row %0d column %0d valid after a lost pixel", $time, pass_sums.row, column);
    end else if (pass_sums.constant) begin
      // Row of identical events: each accepted event adds 127 to re
      if ((int'($signed(drain_re0[bank])) + int'($signed(drain_re1[bank]))) % 127 != 0
          || drain_im0[bank] != 0 || drain_im1[bank] != 0
          || (int'($signed(drain_re0[bank])) + int'($signed(drain_re1[bank]))) / 127 > pass_sums.sent[column]) begin
        errors++;
        $display("ERROR %0t: constant row column %0d got re %0d + %0d for %0d events", $time, column,
                 $signed(drain_re0[bank]), $signed(drain_re1[bank]), pass_sums.sent[column]);
      end
      constant_total += (int'($signed(drain_re0[bank])) + int'($signed(drain_re1[bank]))) / 127;
    end else if (int'($signed(drain_re0[bank])) != pass_sums.re[0][column]
              || int'($signed(drain_im0[bank])) != pass_sums.im[0][column]
              || int'($signed(drain_re1[bank])) != pass_sums.re[1][column]
              || int'($signed(drain_im1[bank])) != pass_sums.im[1][column]
              || drain_overflow[bank] != pass_sums.overflow[column]) begin
      errors++;
      $display("ERROR %0t: row %0d column %0d got (%0d,%0d,%0d,%0d,%b) expected (%0d,%0d,%0d,%0d,%b)", $time,
               pass_sums.row, column, $signed(drain_re0[bank]), $signed(drain_im0[bank]), $signed(drain_re1[bank]),
               $signed(drain_im1[bank]), drain_overflow[bank], pass_sums.re[0][column], pass_sums.im[0][column],
               pass_sums.re[1][column], pass_sums.im[1][column], pass_sums.overflow[column]);
    end
  endtask

  // One pixel every two cycles in column order, each from its own bank
  always @(negedge clk) begin
    int bank;
    drain_ready = '0;
    if (pass_wait > 0) pass_wait--;
    if (passing && !pass_is_flush && !consumer_hold && pass_column < COLUMNS && pass_wait == 0) begin
      bank = pass_column % NUM_BANKS;
      if (drain_valid[bank]) begin
        drain_ready[bank] = 1'b1;
        check_pixel(bank, pass_column);
        pass_column++;
        pass_wait = 1;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic idle_pins();
    tdc_valid     = '0;
    tdc_row_start = 1'b0;
    tdc_row_end   = 1'b0;
  endtask

  // Random events with at most one event for each bank in a cycle
  task automatic random_events(input int percent);
    int banks[NUM_BANKS];
    int lanes[LANES];
    int words;
    for (int bank = 0; bank < NUM_BANKS; bank++) banks[bank] = bank;
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = lane;
    banks.shuffle();
    lanes.shuffle();
    for (int index = 0; index < LANES && index < NUM_BANKS; index++) begin
      if ($urandom_range(99) < percent) begin
        words = (COLUMNS - banks[index] + NUM_BANKS - 1) / NUM_BANKS;
        tdc_valid[lanes[index]]  = 1'b1;
        tdc_column[lanes[index]] = COLUMN_BITS'(banks[index] + NUM_BANKS * $urandom_range(words - 1));
        tdc_time[lanes[index]]   = TIME_BITS'($urandom_range(4095));
        tdc_period[lanes[index]] = 1'($urandom_range(1));
      end
    end
  endtask

  // All lanes on bank 0 with t = 0, so every event adds cos = 127 and sin = 0
  task automatic hammer_bank0();
    for (int lane = 0; lane < LANES; lane++) begin
      tdc_valid[lane]  = 1'b1;
      tdc_column[lane] = COLUMN_BITS'(NUM_BANKS * $urandom_range(3));
      tdc_time[lane]   = '0;
      tdc_period[lane] = 1'($urandom_range(1));
    end
  endtask

  task automatic cycle();
    @(negedge clk);
    idle_pins();
  endtask

  // A row of the given dwell with random traffic; the hammer cycles at the
  // end of the row use every lane on bank 0
  task automatic run_row(input int row, input int dwell, input int percent, input int hammer);
    tdc_row_start = 1'b1;
    tdc_row = ROW_BITS'(row);
    random_events(percent);
    cycle();
    for (int index = 1; index < dwell - 1; index++) begin
      if (index == dwell / 2) begin
        cfg_recip0 = 20'($urandom_range(20'hFFFFF));
        cfg_recip1 = 20'($urandom_range(20'hFFFFF));
      end
      if (index == dwell / 3) begin
        tdc_row_start = 1'b1;
        tdc_row = ROW_BITS'(row + 1);
      end
      if (index >= dwell - 1 - hammer) hammer_bank0();
      else random_events(percent);
      cycle();
    end
    tdc_row_end = 1'b1;
    if (hammer > 0) hammer_bank0();
    else random_events(percent);
    cycle();
  endtask

  task automatic gap(input int cycles, input int percent);
    repeat (cycles) begin
      random_events(percent);
      cycle();
    end
  endtask

  task automatic wait_passes();
    int limit;
    limit = 0;
    while ((closed_rows.size() > 0 || passing || !pass_idle || pass_start || u_row_ctrl.pending || u_row_ctrl.flush_pending)
           && limit < 5000) begin
      cycle();
      limit++;
    end
    checks++;
    if (limit == 5000) begin
      errors++;
      $display("ERROR %0t: passes did not finish", $time);
    end
  endtask

  task automatic expect_counts(input string name, input int overruns, input int dropped_passes, input bit lost);
    checks++;
    if (overruns_total != overruns || passes_dropped != dropped_passes || (lost_pixels > 0) != lost) begin
      errors++;
      $display("ERROR: %s: %0d overruns, %0d dropped passes, %0d lost pixels", name, overruns_total, passes_dropped,
               lost_pixels);
    end
    $display("%s: %0d passes, %0d flush, %0d overruns, %0d dropped passes, %0d lost pixels, %0d drops",
             name, passes_run, passes_flush, overruns_total, passes_dropped, lost_pixels, drops_total);
  endtask

  initial begin
    int sent_before;
    int drops_before;

    for (int k = 0; k <= 256; k++) begin
      quarter[k] = int'($floor(127.0 * $sin(PI * k / 512.0) + 0.5));
    end
    cfg_recip0 = 20'd1032444;
    cfg_recip1 = 20'd16388;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    cycle();

    // Events with no open row are ignored
    gap(20, 80);

    // Normal rows: every pixel exact, no drops, no overrun
    for (int row = 0; row < 4; row++) begin
      run_row(row, 400, 70, 0);
      gap(3, 60);
    end
    wait_passes();
    expect_counts("normal rows", 0, 0, 1'b0);
    checks++;
    if (drops_total != 0 || events_ignored == 0) begin
      errors++;
      $display("ERROR: %0d drops and %0d ignored events in normal rows", drops_total, events_ignored);
    end
    $display("first pixel at most %0d cycles after the row end", worst_first_pixel);
    checks++;
    if (worst_first_pixel > 128) begin
      errors++;
      $display("ERROR: first pixel %0d cycles after the row end", worst_first_pixel);
    end

    // Row end with full queues: every event accumulated once or dropped
    sent_before = events_sent;
    drops_before = drops_total;
    run_row(4, 400, 0, 40);
    closed_rows[closed_rows.size() - 1].constant = 1'b1;
    sent_before = events_sent - sent_before;
    cycle();
    tdc_row_start = 1'b1;
    tdc_row = 7'd5;
    cycle();
    gap(30, 0);
    gap(300, 50);
    tdc_row_end = 1'b1;
    cycle();
    wait_passes();
    checks++;
    if (constant_total + (drops_total - drops_before) != sent_before || drops_total == drops_before) begin
      errors++;
      $display("ERROR: full-queue row sent %0d, accumulated %0d, dropped %0d", sent_before, constant_total,
               drops_total - drops_before);
    end
    $display("full-queue row: %0d events, %0d accumulated, %0d dropped", sent_before, constant_total,
             drops_total - drops_before);
    drops_before = drops_total;

    // Start in the cycle of an end is ignored, so this row never opens
    tdc_row_start = 1'b1;
    tdc_row = 7'd6;
    cycle();
    gap(100, 50);
    tdc_row_end = 1'b1;
    tdc_row_start = 1'b1;
    tdc_row = 7'd7;
    cycle();
    gap(50, 50);
    wait_passes();

    // Start and end together with no open row: the start is ignored too
    tdc_row_end = 1'b1;
    tdc_row_start = 1'b1;
    tdc_row = 7'd8;
    cycle();
    gap(50, 50);
    wait_passes();

    // Events only in the end cycle, on the first word of every bank, after
    // quiet cycles: the pass must wait for them although the queues are empty
    for (int row = 30; row < 33; row++) begin
      tdc_row_start = 1'b1;
      tdc_row = ROW_BITS'(row);
      cycle();
      gap(300, 40);
      gap(40, 0);
      tdc_row_end = 1'b1;
      for (int lane = 0; lane < LANES && lane < NUM_BANKS; lane++) begin
        tdc_valid[lane]  = 1'b1;
        tdc_column[lane] = COLUMN_BITS'(lane);
        tdc_time[lane]   = TIME_BITS'($urandom_range(4095));
        tdc_period[lane] = 1'(row % 2);
      end
      cycle();
      wait_passes();
    end
    expect_counts("end-cycle events", 0, 0, 1'b0);

    // Last rows of a frame and the flush pass
    run_row(94, 400, 60, 0);
    run_row(95, 400, 60, 0);
    gap(2, 0);
    wait_passes();
    checks++;
    if (passes_flush != 1 || pass_rows[pass_rows.size() - 1] != -1 || pass_rows[pass_rows.size() - 2] != 95) begin
      errors++;
      $display("ERROR: no flush pass after row 95: passes %p", pass_rows);
    end
    run_row(0, 400, 60, 0);
    wait_passes();
    expect_counts("frame end", 0, 0, 1'b0);

    // Output held across the next row end: the rest of the row is lost
    run_row(10, 400, 60, 0);
    repeat (60) cycle();
    consumer_hold = 1'b1;
    run_row(11, 300, 60, 0);
    repeat (20) cycle();
    consumer_hold = 1'b0;
    wait_passes();
    expect_counts("overrun", 1, 0, 1'b1);

    // Held across two row ends: the waiting pass is dropped as well
    lost_pixels = 0;
    run_row(20, 400, 60, 0);
    repeat (60) cycle();
    consumer_hold = 1'b1;
    run_row(21, 300, 60, 0);
    run_row(22, 300, 60, 0);
    repeat (20) cycle();
    consumer_hold = 1'b0;
    wait_passes();
    expect_counts("dropped pass", 3, 1, 1'b1);
    checks++;
    if (pass_rows[pass_rows.size() - 1] != 22 || pass_rows[pass_rows.size() - 2] != 20) begin
      errors++;
      $display("ERROR: passes after the drop ran rows %0d and %0d", pass_rows[pass_rows.size() - 2],
               pass_rows[pass_rows.size() - 1]);
    end

    repeat (20) cycle();
    checks++;
    if (drops_total != drops_before) begin
      errors++;
      $display("ERROR: %0d drops outside the full-queue row", drops_total - drops_before);
    end
    $display("tb_event_side: NUM_BANKS %0d, %0d events, %0d ignored, %0d passes, %0d checks, %0d errors",
             NUM_BANKS, events_sent, events_ignored, passes_run, checks, errors);
    if (errors != 0) $fatal(1, "tb_event_side FAILED");
    $display("tb_event_side PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "tb_event_side timed out");
  end

endmodule
