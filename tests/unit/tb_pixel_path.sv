// ----------------------------------------------------------------------------
// tb_pixel_path.sv : line buffer, window, fusion and depth output
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_pixel_path;

  import dfp_pkg::*;

  // Must equal the LATENCY of the depth unit, checked at time 0
  parameter int DEPTH_LATENCY = 13;

  // ===========================================================================
  // Clock, reset and wiring
  // ===========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b1;

  always #6.25 clk = !clk;

  logic                       pass_start;
  logic [6:0]                 pass_row;
  logic                       pass_flush;
  logic                       pass_idle;

  logic [NUM_BANKS-1:0]       drain_valid;
  logic [NUM_BANKS-1:0]       drain_ready;
  logic [NUM_BANKS-1:0][15:0] drain_re0;
  logic [NUM_BANKS-1:0][15:0] drain_im0;
  logic [NUM_BANKS-1:0][15:0] drain_re1;
  logic [NUM_BANKS-1:0][15:0] drain_im1;
  logic [NUM_BANKS-1:0]       drain_overflow;
  logic [NUM_BANKS-1:0]       drain_lost;

  logic [63:0]                cfg_weights;
  logic [17:0]                cfg_ratio;
  logic [15:0]                cfg_depth_scale;
  logic [2:0]                 cfg_num_cand_m1;
  logic [15:0]                cfg_wrap_tol;
  logic [3:0]                 cfg_conf_shift;
  logic [7:0]                 cfg_conf_min;

  logic                       depth_valid;
  logic [31:0]                depth_data;
  logic                       depth_ready;

  logic                       pipe_clk;
  logic                       pipe_run;
  logic                       pipe_enable;
  logic                       pipe_empty;
  logic                       start_pending;
  logic                       front_active;
  logic                       front_hold;
  logic                       pass_load;
  logic [6:0]                 load_row;
  logic                       load_flush;
  logic                       centre_held;

  logic                       read_en;
  logic [6:0]                 read_column;
  logic                       read_phase;
  logic                       write_en;
  logic [6:0]                 write_column;
  logic                       write_phase;
  logic [31:0]                write_word;
  logic                       write_present;
  logic [31:0]                top_word;
  logic                       top_present;
  logic [31:0]                centre_word;
  logic                       centre_present;

  logic                       win_mark;
  logic [6:0]                 win_row;
  logic                       win_eor;
  logic [8:0]                 win_present;
  logic [8:0][31:0]           dist_sketch;
  logic [8:0][31:0]           sum_sketch;

  logic                       fz_valid;
  logic                       fz_period;
  logic signed [23:0]         fz_re;
  logic signed [23:0]         fz_im;
  logic                       fz_present;
  logic [6:0]                 fz_row;
  logic                       fz_eor;
  logic [17:0]                hold_ratio;
  logic [15:0]                hold_depth_scale;
  logic [2:0]                 hold_num_cand_m1;
  logic [15:0]                hold_wrap_tol;
  logic [3:0]                 hold_conf_shift;
  logic [7:0]                 hold_conf_min;

  logic                       px_valid;
  logic [15:0]                px_depth;
  logic [7:0]                 px_conf;
  logic [6:0]                 px_row;
  logic                       px_eor;

  dfp_window u_window (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (rst_n),
    .pass_start     (pass_start),
    .pass_row       (pass_row),
    .pass_flush     (pass_flush),
    .pass_idle      (pass_idle),
    .pipe_run       (pipe_run),
    .pipe_enable    (pipe_enable),
    .pipe_empty     (pipe_empty),
    .start_pending  (start_pending),
    .front_active   (front_active),
    .front_hold     (front_hold),
    .pass_load      (pass_load),
    .load_row       (load_row),
    .load_flush     (load_flush),
    .centre_held    (centre_held),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_re0      (drain_re0),
    .drain_im0      (drain_im0),
    .drain_re1      (drain_re1),
    .drain_im1      (drain_im1),
    .drain_overflow (drain_overflow),
    .drain_lost     (drain_lost),
    .read_en        (read_en),
    .read_column    (read_column),
    .read_phase     (read_phase),
    .write_en       (write_en),
    .write_column   (write_column),
    .write_phase    (write_phase),
    .write_word     (write_word),
    .write_present  (write_present),
    .top_word       (top_word),
    .top_present    (top_present),
    .centre_word    (centre_word),
    .centre_present (centre_present),
    .win_mark       (win_mark),
    .win_row        (win_row),
    .win_eor        (win_eor),
    .win_present    (win_present),
    .dist_sketch    (dist_sketch),
    .sum_sketch     (sum_sketch)
  );

  dfp_line_buffer u_line_buffer (
    .clk            (pipe_clk),
    .rst_n          (rst_n),
    .load           (pass_load),
    .load_row       (load_row),
    .load_flush     (load_flush),
    .centre_held    (centre_held),
    .read_en        (read_en),
    .read_column    (read_column),
    .read_phase     (read_phase),
    .write_en       (write_en),
    .write_column   (write_column),
    .write_phase    (write_phase),
    .write_word     (write_word),
    .write_present  (write_present),
    .top_word       (top_word),
    .top_present    (top_present),
    .centre_word    (centre_word),
    .centre_present (centre_present)
  );

  dfp_fusion u_fusion (
    .clk              (pipe_clk),
    .rst_n            (rst_n),
    .pass_load        (pass_load),
    .cfg_weights      (cfg_weights),
    .cfg_ratio        (cfg_ratio),
    .cfg_depth_scale  (cfg_depth_scale),
    .cfg_num_cand_m1  (cfg_num_cand_m1),
    .cfg_wrap_tol     (cfg_wrap_tol),
    .cfg_conf_shift   (cfg_conf_shift),
    .cfg_conf_min     (cfg_conf_min),
    .win_mark         (win_mark),
    .win_row          (win_row),
    .win_eor          (win_eor),
    .win_present      (win_present),
    .dist_sketch      (dist_sketch),
    .sum_sketch       (sum_sketch),
    .fz_valid         (fz_valid),
    .fz_period        (fz_period),
    .fz_re            (fz_re),
    .fz_im            (fz_im),
    .fz_present       (fz_present),
    .fz_row           (fz_row),
    .fz_eor           (fz_eor),
    .hold_ratio       (hold_ratio),
    .hold_depth_scale (hold_depth_scale),
    .hold_num_cand_m1 (hold_num_cand_m1),
    .hold_wrap_tol    (hold_wrap_tol),
    .hold_conf_shift  (hold_conf_shift),
    .hold_conf_min    (hold_conf_min)
  );

  dfp_depth u_depth (
    .clk             (pipe_clk),
    .rst_n           (rst_n),
    .fz_valid        (fz_valid),
    .fz_period       (fz_period),
    .fz_re           (fz_re),
    .fz_im           (fz_im),
    .fz_present      (fz_present),
    .fz_row          (fz_row),
    .fz_eor          (fz_eor),
    .cfg_ratio       (hold_ratio),
    .cfg_depth_scale (hold_depth_scale),
    .cfg_num_cand_m1 (hold_num_cand_m1),
    .cfg_wrap_tol    (hold_wrap_tol),
    .cfg_conf_shift  (hold_conf_shift),
    .cfg_conf_min    (hold_conf_min),
    .px_valid        (px_valid),
    .px_depth        (px_depth),
    .px_conf         (px_conf),
    .px_row          (px_row),
    .px_eor          (px_eor)
  );

  dfp_depth_out #(
    .DEPTH_LATENCY (DEPTH_LATENCY)
  ) u_depth_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .pipe_clk      (pipe_clk),
    .pipe_run      (pipe_run),
    .pipe_enable   (pipe_enable),
    .pipe_empty    (pipe_empty),
    .start_pending (start_pending),
    .front_active  (front_active),
    .front_hold    (front_hold),
    .px_valid      (px_valid),
    .px_depth      (px_depth),
    .px_conf       (px_conf),
    .px_row        (px_row),
    .px_eor        (px_eor),
    .depth_valid   (depth_valid),
    .depth_data    (depth_data),
    .depth_ready   (depth_ready)
  );

  // ===========================================================================
  // Reference model
  // ===========================================================================

  typedef struct {
    logic [15:0] re0;
    logic [15:0] im0;
    logic [15:0] re1;
    logic [15:0] im1;
    bit          overflow;
    bit          lost;
  } sketch_t;

  typedef struct {
    int          row;
    bit          eor;
    bit          present;
    int          f0_re;
    int          f0_im;
    int          f1_re;
    int          f1_im;
    logic [17:0] ratio;
    logic [7:0]  conf_min;
  } pixel_t;

  // Four queues whatever the bank count: Verilator 5.046 confuses the
  // queues of an array of three.
  sketch_t bank_queue [4][$];
  pixel_t  expect_fused [$];
  pixel_t  expect_pins [$];
  logic [31:0] taken [$];

  sketch_t held_row      [COLUMNS];
  sketch_t held_row_prev [COLUMNS];
  int      held_number      = -1;
  int      held_number_prev = -1;

  string   scenario;
  int      errors         = 0;
  int      cycle          = 0;
  int      fused_checked  = 0;
  int      fused_peak     = 0;
  int      pins_checked   = 0;
  int      lost_percent   = 0;
  int      gap_percent    = 0;
  bit      ready_random   = 1'b0;
  bit      full_rate      = 1'b1;
  int      row_first      = -1;
  int      row_cycles_max = 0;
  int      start_cycle    = -1;
  int      first_latency_max = 0;
  bit      extreme        = 1'b0;
  int      pattern        = 0;

  function automatic int bitlen(int value);
    int length = 0;
    while (value > 0) begin
      length++;
      value = value >> 1;
    end
    return length;
  endfunction

  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [15:0] component(int base);
    int mode;
    int spread;
    mode = $urandom_range(0, 99);
    if (mode < 15) begin
      return 16'($urandom);
    end else if (mode < 25) begin
      case ($urandom_range(0, 3))
        0:       return 16'h7FFF;
        1:       return 16'h8000;
        2:       return 16'h8001;
        default: return 16'h0000;
      endcase
    end
    spread = 1 << $urandom_range(0, 13);
    return 16'(base + int'($urandom_range(0, 2 * spread)) - spread);
  endfunction

  function automatic sketch_t make_sketch(int base, int x);
    sketch_t sketch;
    logic [15:0] level;
    if (pattern != 0) begin
      // Constant rows at either limit, or the limits alternating by column
      level = (pattern == 1 || (pattern == 3 && x % 2 == 0)) ? 16'h8000 : 16'h7FFF;
      sketch = '{re0: level, im0: level, re1: level, im1: level, overflow: 1'b0, lost: 1'b0};
      return sketch;
    end
    sketch.re0      = component(base);
    sketch.im0      = component(-base);
    sketch.re1      = component(base / 2);
    sketch.im1      = component(base / 3);
    sketch.overflow = $urandom_range(0, 99) < lost_percent / 2;
    sketch.lost     = $urandom_range(0, 99) < lost_percent / 2;
    return sketch;
  endfunction

  // Fused sums of one pass, following the interface specification
  function automatic void expect_pass(int row, bit flush, sketch_t bottom [COLUMNS]);
    int      centre_row;
    bit      top_held;
    pixel_t  pixel;
    sketch_t window [9];
    bit      present [9];
    int      weight;
    int      distance;
    int      position;

    centre_row = flush ? ROWS - 1 : row - 1;
    if (held_number != centre_row || centre_row < 0) begin
      return;
    end
    top_held = centre_row >= 1 && held_number_prev == centre_row - 1;

    for (int x = 0; x < COLUMNS; x++) begin
      for (int dr = -1; dr <= 1; dr++) begin
        for (int dc = -1; dc <= 1; dc++) begin
          int column;
          position = 3 * (dr + 1) + (dc + 1);
          column   = x + dc;
          present[position] = 1'b0;
          if (column < 0 || column >= COLUMNS) begin
            continue;
          end
          if (dr == -1 && top_held) begin
            window[position]  = held_row_prev[column];
            present[position] = 1'b1;
          end else if (dr == 0) begin
            window[position]  = held_row[column];
            present[position] = 1'b1;
          end else if (dr == 1 && !flush) begin
            window[position]  = bottom[column];
            present[position] = 1'b1;
          end
          if (present[position] && (window[position].lost || window[position].overflow)) begin
            present[position] = 1'b0;
          end
        end
      end

      pixel.row      = centre_row;
      pixel.eor      = x == COLUMNS - 1;
      pixel.present  = present[4];
      pixel.f0_re    = 0;
      pixel.f0_im    = 0;
      pixel.f1_re    = 0;
      pixel.f1_im    = 0;
      pixel.ratio    = cfg_ratio;
      pixel.conf_min = cfg_conf_min;
      for (int k = 0; k < 9; k++) begin
        if (!present[k]) begin
          continue;
        end
        if (k == 4) begin
          weight = int'(cfg_weights[3:0]);
        end else begin
          distance = absolute(int'($signed(window[k].re0)) - int'($signed(window[4].re0)))
                   + absolute(int'($signed(window[k].im0)) - int'($signed(window[4].im0)))
                   + absolute(int'($signed(window[k].re1)) - int'($signed(window[4].re1)))
                   + absolute(int'($signed(window[k].im1)) - int'($signed(window[4].im1)));
          weight = int'(cfg_weights[4 * ((bitlen(distance) > 15) ? 15 : bitlen(distance)) +: 4]);
        end
        pixel.f0_re += weight * int'($signed(window[k].re0));
        pixel.f0_im += weight * int'($signed(window[k].im0));
        pixel.f1_re += weight * int'($signed(window[k].re1));
        pixel.f1_im += weight * int'($signed(window[k].im1));
      end
      expect_fused.push_back(pixel);
      expect_pins.push_back(pixel);
    end
  endfunction

  // ===========================================================================
  // Bank drain streams
  // ===========================================================================

  always @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (drain_valid[b] && drain_ready[b]) begin
        void'(bank_queue[b].pop_front());
      end
    end
    for (int b = 0; b < NUM_BANKS; b++) begin
      sketch_t head;
      bit      offer;
      offer = bank_queue[b].size() > 0 && $urandom_range(0, 99) >= gap_percent;
      if (offer) begin
        head = bank_queue[b][0];
      end else begin
        head = '{re0: 16'($urandom), im0: 16'($urandom), re1: 16'($urandom), im1: 16'($urandom),
                 overflow: 1'($urandom), lost: 1'($urandom)};
      end
      drain_valid[b]    <= offer;
      drain_re0[b]      <= head.re0;
      drain_im0[b]      <= head.im0;
      drain_re1[b]      <= head.re1;
      drain_im1[b]      <= head.im1;
      drain_overflow[b] <= head.overflow;
      drain_lost[b]     <= head.lost;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Fused sums at each enabled pipeline edge
  logic signed [23:0] first_re;
  logic signed [23:0] first_im;
  bit                 first_seen = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && pipe_enable && fz_valid) begin
      if (!fz_period) begin
        if (first_seen) begin
          $error("period 0 beat without period 1 beat");
          errors++;
        end
        first_re   <= fz_re;
        first_im   <= fz_im;
        first_seen <= 1'b1;
      end else if (!first_seen) begin
        $error("period 1 beat without period 0 beat");
        errors++;
      end else if (expect_fused.size() == 0) begin
        $error("unexpected fused pixel row %0d", fz_row);
        errors++;
        first_seen <= 1'b0;
      end else begin
        pixel_t pixel;
        pixel = expect_fused.pop_front();
        first_seen <= 1'b0;
        fused_checked++;
        if (pixel.present) begin
          fused_peak = fused_peak > absolute(pixel.f0_re) ? fused_peak : absolute(pixel.f0_re);
          fused_peak = fused_peak > absolute(pixel.f1_im) ? fused_peak : absolute(pixel.f1_im);
        end
        if (int'(fz_row) != pixel.row || fz_eor != pixel.eor || fz_present != pixel.present
            || (pixel.present && (int'(first_re) != pixel.f0_re || int'(first_im) != pixel.f0_im
                                  || int'(fz_re) != pixel.f1_re || int'(fz_im) != pixel.f1_im))
            || hold_ratio != pixel.ratio || hold_conf_min != pixel.conf_min) begin
          $error("fused row %0d eor %0d present %0d F0 (%0d, %0d) F1 (%0d, %0d), expected row %0d eor %0d present %0d F0 (%0d, %0d) F1 (%0d, %0d)",
                 fz_row, fz_eor, fz_present, first_re, first_im, fz_re, fz_im,
                 pixel.row, pixel.eor, pixel.present, pixel.f0_re, pixel.f0_im, pixel.f1_re, pixel.f1_im);
          errors++;
        end
      end
    end
    if (rst_n && pipe_enable && px_valid) begin
      taken.push_back({px_row, px_eor, px_conf, (px_conf != 8'h00) ? px_depth : 16'h0000});
    end
  end

  // Pixels between the window and the depth output
  int flush_margin = -1;
  int in_flight    = 0;
  bit held_empty   = 1'b0;

  // Once the flush has run out, the pipeline clock stops. A pixel still
  // inside would then wait for the next pass and take its depth constants.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_flight  = 0;
      held_empty = 1'b0;
    end else begin
      if (pipe_empty && in_flight != 0 && !held_empty) begin
        $error("pipeline empty with %0d pixels in flight", in_flight);
        errors++;
      end
      held_empty = pipe_empty && in_flight != 0;

      // Flush cycles left after the last pixel of a pass leaves
      if (pipe_enable && px_valid && in_flight == 1 && !front_active) begin
        if (flush_margin < 0 || int'(u_depth_out.flush_count) - 1 < flush_margin) begin
          flush_margin = int'(u_depth_out.flush_count) - 1;
        end
      end

      if (pipe_enable && win_mark) begin
        in_flight++;
      end
      if (pipe_enable && px_valid) begin
        in_flight--;
      end
    end
  end

  // Depth stream: order, hold and row timing
  logic        last_valid = 1'b0;
  logic        last_ready = 1'b0;
  logic [31:0] last_data;

  always @(posedge clk) begin
    last_valid <= depth_valid;
    last_ready <= depth_ready;
    last_data  <= depth_data;
    if (rst_n && last_valid && !last_ready && (!depth_valid || depth_data != last_data)) begin
      $error("depth_data withdrawn or changed while held");
      errors++;
    end
    if (rst_n && depth_valid && depth_ready) begin
      logic [31:0] word;
      pixel_t      pixel;
      if (taken.size() == 0 || expect_pins.size() == 0) begin
        $error("unexpected depth pixel %h", depth_data);
        errors++;
      end else begin
        word  = taken.pop_front();
        pixel = expect_pins.pop_front();
        pins_checked++;
        if (depth_data != word || int'(depth_data[31:25]) != pixel.row
            || depth_data[24] != pixel.eor) begin
          $error("depth pixel %h, taken %h, expected row %0d eor %0d",
                 depth_data, word, pixel.row, pixel.eor);
          errors++;
        end
      end
      if (row_first < 0) begin
        row_first = cycle;
        if (start_cycle >= 0 && cycle - start_cycle > first_latency_max) begin
          first_latency_max = cycle - start_cycle;
        end
        start_cycle = -1;
      end
      if (depth_data[24]) begin
        if (cycle - row_first + 1 > row_cycles_max) begin
          row_cycles_max = cycle - row_first + 1;
        end
        if (full_rate && cycle - row_first + 1 != 2 * COLUMNS - 1) begin
          $error("row %0d took %0d cycles", depth_data[31:25], cycle - row_first + 1);
          errors++;
        end
        row_first = -1;
      end
    end
  end

  // Receiver: random stalls with long holds
  int ready_hold = 0;

  always @(posedge clk) begin
    if (!ready_random) begin
      depth_ready <= 1'b1;
    end else if (ready_hold > 0) begin
      ready_hold <= ready_hold - 1;
    end else begin
      case ($urandom_range(0, 9))
        0: begin
          depth_ready <= 1'b0;
          ready_hold  <= $urandom_range(300, 900);
        end
        1, 2: begin
          depth_ready <= 1'b1;
          ready_hold  <= $urandom_range(0, 40);
        end
        default: begin
          depth_ready <= 1'($urandom_range(0, 1));
          ready_hold  <= 0;
        end
      endcase
    end
  end

  // ===========================================================================
  // Pass sequence
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic run_pass(int row, bit flush);
    sketch_t bottom [COLUMNS];
    int      base;

    while (!pass_idle) begin
      @(posedge clk);
    end
    if ($urandom_range(0, 3) == 0) begin
      wait_cycles($urandom_range(1, 40));
    end
    if ($urandom_range(0, 7) == 0) begin
      while (expect_pins.size() > 0 || !pipe_empty) begin
        @(posedge clk);
      end
    end

    // Constants for this pass
    cfg_weights     <= extreme ? {16{4'hF}} : {$urandom, $urandom};
    pattern          = extreme ? $urandom_range(0, 3) : 0;
    cfg_ratio       <= 18'($urandom);
    cfg_depth_scale <= 16'($urandom);
    cfg_num_cand_m1 <= 3'($urandom);
    cfg_wrap_tol    <= 16'($urandom);
    cfg_conf_shift  <= 4'($urandom);
    cfg_conf_min    <= 8'($urandom);
    pass_start      <= 1'b1;
    pass_row        <= 7'(row);
    pass_flush      <= flush;
    @(posedge clk);
    pass_start      <= 1'b0;
    start_cycle      = (expect_pins.size() == 0 && pipe_empty) ? cycle - 1 : -1;
    // Let the constants settle before the model reads them
    #1;

    base = int'($urandom_range(0, 4000)) - 2000;
    for (int x = 0; x < COLUMNS; x++) begin
      bottom[x] = make_sketch(base, x);
    end
    if (!flush && lost_percent > 0 && $urandom_range(0, 2) == 0) begin
      // An overrun loses the tail of a row
      for (int x = $urandom_range(0, COLUMNS - 1); x < COLUMNS; x++) begin
        bottom[x].lost = 1'b1;
      end
    end
    expect_pass(row, flush, bottom);
    if (!flush) begin
      for (int x = 0; x < COLUMNS; x++) begin
        bank_queue[x % NUM_BANKS].push_back(bottom[x]);
      end
      held_row_prev    = held_row;
      held_row         = bottom;
      held_number_prev = held_number;
      held_number      = row;
    end
  endtask

  task automatic run_frame(int first, int last, bit flush);
    for (int row = first; row <= last; row++) begin
      run_pass(row, 1'b0);
    end
    if (flush) begin
      run_pass(ROWS - 1, 1'b1);
    end
  endtask

  task automatic drain_all();
    int limit;
    limit = 0;
    while ((expect_pins.size() > 0 || !pass_idle) && limit < 400000) begin
      @(posedge clk);
      limit++;
    end
    wait_cycles(100);
  endtask

  task automatic apply_reset();
    rst_n <= 1'b0;
    wait_cycles(3);
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_queue[b].delete();
    end
    expect_fused.delete();
    expect_pins.delete();
    taken.delete();
    first_seen       = 1'b0;
    row_first        = -1;
    held_number      = -1;
    held_number_prev = -1;
    rst_n <= 1'b1;
    wait_cycles(2);
  endtask

  // Reset falls after time 0, so every register sees the edge
  initial begin
    if (u_depth.LATENCY != DEPTH_LATENCY) begin
      $fatal(1, "depth unit latency %0d, testbench built for %0d", u_depth.LATENCY, DEPTH_LATENCY);
    end
    #1;
    rst_n       = 1'b0;
    pass_start  = 1'b0;
    pass_row    = '0;
    pass_flush  = 1'b0;
    depth_ready = 1'b1;
    drain_valid = '0;
    cfg_weights = '0;
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "frame";
    end
    wait_cycles(3);
    rst_n = 1'b1;
    wait_cycles(2);

    case (scenario)
      // A whole frame from reset at full rate
      "frame": begin
        run_frame(0, ROWS - 1, 1'b1);
        run_frame(0, 3, 1'b0);
      end

      // Lost and overflowed pixels, including lost row tails
      "lost": begin
        lost_percent = 20;
        run_frame(0, ROWS - 1, 1'b1);
      end

      // Sums at the limits of 24 bits and distances past the clamp
      "extreme": begin
        extreme = 1'b1;
        run_frame(0, 40, 1'b0);
        run_frame(90, ROWS - 1, 1'b1);
      end

      // Receiver stalls, some across whole passes
      "ready": begin
        full_rate    = 1'b0;
        ready_random = 1'b1;
        lost_percent = 6;
        run_frame(60, ROWS - 1, 1'b1);
        run_frame(0, 6, 1'b0);
      end

      // Bank streams with gaps
      "starve": begin
        full_rate   = 1'b0;
        gap_percent = 60;
        run_frame(0, 20, 1'b0);
        ready_random = 1'b1;
        run_frame(21, 30, 1'b0);
      end

      // Missing rows and a flush after an empty pass
      "skip": begin
        run_frame(0, 2, 1'b0);
        run_frame(4, 6, 1'b0);
        run_frame(9, 9, 1'b0);
        run_frame(10, 12, 1'b0);
        run_pass(93, 1'b0);
        run_pass(95, 1'b0);
        run_pass(ROWS - 1, 1'b1);
        run_frame(0, 2, 1'b0);
        run_pass(94, 1'b0);
        run_pass(95, 1'b0);
        run_pass(ROWS - 1, 1'b1);
        run_pass(ROWS - 1, 1'b1);
      end

      // Reset in the middle of a pass, then a fresh start
      "reset": begin
        run_frame(0, 5, 1'b0);
        run_pass(6, 1'b0);
        wait_cycles($urandom_range(20, 200));
        apply_reset();
        run_frame(7, 12, 1'b0);
        ready_random = 1'b1;
        full_rate    = 1'b0;
        run_pass(13, 1'b0);
        wait_cycles($urandom_range(50, 400));
        apply_reset();
        ready_random = 1'b0;
        full_rate    = 1'b1;
        run_frame(0, 4, 1'b0);
      end

      default: begin
        $error("unknown scenario %s", scenario);
        errors++;
      end
    endcase

    drain_all();
    if (expect_pins.size() != 0 || expect_fused.size() != 0 || taken.size() != 0) begin
      $error("%0d fused and %0d output pixels never arrived, %0d taken pixels left",
             expect_fused.size(), expect_pins.size(), taken.size());
      errors++;
    end
    $display("FIGURE row_cycles %0d", row_cycles_max);
    $display("FIGURE first_pixel_latency %0d", first_latency_max);
    $display("FIGURE fused_peak %0d", fused_peak);
    $display("FIGURE flush_margin %0d", flush_margin);
    $display("scenario %s banks %0d depth latency %0d: %0d fused, %0d output pixels checked, %0d errors",
             scenario, NUM_BANKS, DEPTH_LATENCY, fused_checked, pins_checked, errors);
    if (errors != 0 || pins_checked == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "time-out");
  end

endmodule
