// ----------------------------------------------------------------------------
// dfp_xprop_tb.sv : unknown control outputs after reset, on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfp_xprop_tb;

  localparam real CLK_HALF   = 6.5;
  localparam real PCLK_HALF  = 20.0;
  localparam real PCLK_PHASE = 7.3;
  localparam int  EVENTS     = 40;
  localparam int  DWELL      = 80;
  localparam int  PIXELS     = 128;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n;
  logic [3:0]  tdc_valid;
  logic [27:0] tdc_column;
  logic [47:0] tdc_time;
  logic [3:0]  tdc_period;
  logic        tdc_row_start;
  logic        tdc_row_end;
  logic [6:0]  tdc_row;
  logic        depth_valid;
  logic [31:0] depth_data;
  logic        depth_ready;
  logic        pclk = 1'b0;
  logic        presetn;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  dfp dut (.*);

  // Functional clocks, asynchronous to each other
  always #CLK_HALF clk = ~clk;

  initial begin
    #PCLK_PHASE;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // Outputs are read at the falling edge of their clock. A control output
  // counts from the first edge after both resets are asserted, since the
  // outputs are specified low while the resets are held. The receiver is not
  // ready until the rows begin, and then refuses one cycle in four.
  bit checking = 1'b0;
  bit receiving = 1'b0;
  int unknown_clk;
  int unknown_pclk;
  int pixels;
  int ready_cycles;
  int clk_cycles;

  always @(negedge clk) begin
    clk_cycles++;
    depth_ready = receiving && clk_cycles % 4 != 3;
    if (checking) begin
      if ($isunknown(depth_valid)) begin
        unknown_clk++;
        if (unknown_clk <= 4) $display("xprop: %0d ns depth_valid is unknown", $time);
      end else if (depth_valid) begin
        if ($isunknown(depth_data)) begin
          unknown_clk++;
          if (unknown_clk <= 4) $display("xprop: %0d ns depth_data is %h while valid", $time, depth_data);
        end
        pixels += depth_ready;
      end
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_pclk++;
        if (unknown_pclk <= 4) begin
          $display("xprop: %0d ns apb_pready %b apb_pslverr %b", $time, apb_pready, apb_pslverr);
        end
      end else if (apb_pready) begin
        ready_cycles++;
        if ($isunknown(apb_prdata)) begin
          unknown_pclk++;
          if (unknown_pclk <= 4) $display("xprop: %0d ns apb_prdata is %h while ready", $time, apb_prdata);
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 32; wait_cycles++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("xprop: access to 0x%03h got no apb_pready", address);
      unknown_pclk++;
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // ==========================================================================
  // Rows
  // ==========================================================================

  task automatic row(input int number);
    @(negedge clk);
    tdc_row_start = 1'b1;
    tdc_row       = 7'(number);
    for (int cycle = 0; cycle < DWELL; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk);
        tdc_row_start = 1'b0;
      end
      tdc_valid = cycle < EVENTS ? 4'b1111 : 4'b0000;
      for (int lane = 0; lane < 4; lane++) begin
        tdc_column[7 * lane +: 7]  = 7'((4 * cycle + lane) % 128);
        tdc_time[12 * lane +: 12]  = 12'(37 * cycle + 5 * lane + 11 * number);
        tdc_period[lane]           = lane[0];
      end
      tdc_row_end = cycle == DWELL - 1;
    end
    @(negedge clk);
    tdc_valid   = '0;
    tdc_row_end = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] read_data;
    logic        error;
    bit          failed;

    // Functional mode, both resets asserted, inputs idle
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    rst_n         = 1'b0;
    presetn       = 1'b0;
    tdc_valid     = '0;
    tdc_column    = '0;
    tdc_time      = '0;
    tdc_period    = '0;
    tdc_row_start = 1'b0;
    tdc_row_end   = 1'b0;
    tdc_row       = '0;
    depth_ready   = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;

    // Reset for 8 pclk cycles, twice the minimum
    repeat (2) @(posedge pclk);
    checking = 1'b1;
    repeat (6) @(posedge pclk);
    #3;
    rst_n   = 1'b1;
    presetn = 1'b1;

    // Registers: identification, a reciprocal, an unmapped address
    repeat (8) @(posedge pclk);
    apb_access(1'b0, 12'h000, '0, read_data, error);
    $display("xprop: ID reads 0x%08h, error %b", read_data, error);
    apb_access(1'b1, 12'h008, 32'd671089, read_data, error);
    apb_access(1'b0, 12'h008, '0, read_data, error);
    $display("xprop: RECIP0 reads 0x%08h, error %b", read_data, error);
    apb_access(1'b0, 12'hFFC, '0, read_data, error);
    $display("xprop: unmapped address error %b", error);

    // Two rows, so that the pass of row 1 emits centre row 0 from SRAM words
    // that were written, beside a line-buffer row that never was
    receiving = 1'b1;
    row(0);
    repeat (16) @(negedge clk);
    row(1);
    for (int cycle = 0; cycle < 4000 && pixels < PIXELS; cycle++) begin
      @(negedge clk);
    end
    $display("xprop: last pixel at %0d ns", $time);
    repeat (64) @(negedge clk);

    // Result
    failed = unknown_clk != 0 || unknown_pclk != 0;
    $display("xprop: %0d unknown samples in clk, %0d in pclk, %0d pixels, %0d ready cycles",
             unknown_clk, unknown_pclk, pixels, ready_cycles);
    if (pixels != PIXELS) begin
      $display("xprop: %0d pixels seen where the pass of row 1 emits %0d", pixels, PIXELS);
      failed = 1'b1;
    end
    if (failed) begin
      $fatal(1, "XPROP SIM FAIL");
    end
    $display("XPROP SIM PASS");
    $finish;
  end

endmodule
