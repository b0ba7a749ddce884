// ----------------------------------------------------------------------------
// tb_dfp_depth.sv : depth stage against reference vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dfp_depth;

  import dfp_pkg::*;

  // The package value is checked against the cycle of every pixel
  localparam int LATENCY = DEPTH_LATENCY;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fz_valid = 1'b0;
  logic        fz_period = 1'b0;
  logic [23:0] fz_re = '0;
  logic [23:0] fz_im = '0;
  logic        fz_present = 1'b0;
  logic [6:0]  fz_row = '0;
  logic        fz_eor = 1'b0;
  logic [17:0] cfg_ratio = '0;
  logic [15:0] cfg_depth_scale = '0;
  logic [2:0]  cfg_num_cand_m1 = '0;
  logic [15:0] cfg_wrap_tol = '0;
  logic [3:0]  cfg_conf_shift = '0;
  logic [7:0]  cfg_conf_min = '0;
  logic        px_valid;
  logic [15:0] px_depth;
  logic [7:0]  px_conf;
  logic [6:0]  px_row;
  logic        px_eor;

  dfp_depth dut (.*);

  always #6.25 clk = ~clk;

  // --------------------------------------------------------------------------
  // Expected pixels
  // --------------------------------------------------------------------------

  typedef struct packed {
    longint     due;
    logic [15:0] depth;
    logic [7:0]  conf;
    logic [6:0]  row;
    logic        eor;
  } expect_t;

  expect_t expected [$];
  longint  cycle = 0;
  int      passed = 0;
  int      failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Period 1 beats are due LATENCY cycles later
  always @(posedge clk) begin
    if (fz_valid && fz_period) begin
      expected.push_back('{due: cycle + 64'(LATENCY), depth: depth, conf: conf,
                           row: fz_row, eor: fz_eor});
    end
  end

  always @(posedge clk) begin
    if (px_valid) begin
      if (expected.size() == 0) begin
        failed++;
        $display("ERROR cycle %0d: pixel with none expected", cycle);
      end else begin
        expect_t want;
        want = expected.pop_front();
        if (cycle != want.due || px_depth != want.depth || px_conf != want.conf
            || px_row != want.row || px_eor != want.eor) begin
          failed++;
          if (failed <= 20) begin
            $display("ERROR cycle %0d (due %0d): depth %0d conf %0d row %0d eor %0d, expected %0d %0d %0d %0d",
                     cycle, want.due, px_depth, px_conf, px_row, px_eor,
                     want.depth, want.conf, want.row, want.eor);
          end
        end else begin
          passed++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  string  path;
  int     handle;
  int     fields;
  int     total = 0;
  int     gap;
  logic [17:0] ratio;
  logic [15:0] scale;
  logic [2:0]  num_cand_m1;
  logic [15:0] wrap_tol;
  logic [3:0]  conf_shift;
  logic [7:0]  conf_min;
  logic [23:0] re0, im0, re1, im1;
  logic        present, eor;
  logic [6:0]  row;
  logic [15:0] depth;
  logic [7:0]  conf;

  task automatic idle_beat();
    fz_valid  <= 1'b0;
    fz_period <= 1'($urandom);
    fz_re     <= 24'($urandom);
    fz_im     <= 24'($urandom);
    @(negedge clk);
  endtask

  initial begin
    if (dut.LATENCY != LATENCY) begin
      $fatal(1, "depth unit latency %0d, package DEPTH_LATENCY %0d", dut.LATENCY, LATENCY);
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "depth_vectors.txt";
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (3) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);

    forever begin
      fields = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       ratio, scale, num_cand_m1, wrap_tol, conf_shift, conf_min,
                       re0, im0, re1, im1, present, row, eor, gap, depth, conf);
      if (fields != 16) begin
        break;
      end
      total++;

      // New constants only on an empty pipeline
      if ({ratio, scale, num_cand_m1, wrap_tol, conf_shift, conf_min} !=
          {cfg_ratio, cfg_depth_scale, cfg_num_cand_m1, cfg_wrap_tol,
           cfg_conf_shift, cfg_conf_min}) begin
        repeat (LATENCY + 2) idle_beat();
        cfg_ratio       <= ratio;
        cfg_depth_scale <= scale;
        cfg_num_cand_m1 <= num_cand_m1;
        cfg_wrap_tol    <= wrap_tol;
        cfg_conf_shift  <= conf_shift;
        cfg_conf_min    <= conf_min;
        idle_beat();
      end

      fz_valid   <= 1'b1;
      fz_period  <= 1'b0;
      fz_re      <= re0;
      fz_im      <= im0;
      fz_present <= present;
      fz_row     <= row;
      fz_eor     <= eor;
      @(negedge clk);
      fz_period  <= 1'b1;
      fz_re      <= re1;
      fz_im      <= im1;
      @(negedge clk);
      repeat (gap) idle_beat();
    end
    $fclose(handle);

    repeat (LATENCY + 4) idle_beat();
    if (expected.size() != 0) begin
      failed += expected.size();
      $display("ERROR %0d pixels never left", expected.size());
    end
    if (total == 0) begin
      failed++;
      $display("ERROR no vectors read from %s", path);
    end
    $display("dfp_depth: %0d vectors", total);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "dfp_depth mismatches");
    end
    $display("tb_dfp_depth PASSED");
    $finish;
  end

endmodule
