// ----------------------------------------------------------------------------
// tb_dfp_resets.sv : unit reset release and assertion at the top level
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_dfp_resets;
  import dfp_pkg::*;

  localparam int UNITS = 11 + 2 * NUM_BANKS;

  // Edges of clk from the release of rst_n to the release of the units:
  // two in the pin synchronizer and two in each unit stage
  localparam int RELEASE_EDGES = 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  always #6.25 clk = !clk;
  always #20.0 pclk = !pclk;

  logic [3:0]  tdc_valid     = '0;
  logic [27:0] tdc_column    = '0;
  logic [47:0] tdc_time      = '0;
  logic [3:0]  tdc_period    = '0;
  logic        tdc_row_start = 1'b0;
  logic        tdc_row_end   = 1'b0;
  logic [6:0]  tdc_row       = '0;

  logic        depth_valid;
  logic [31:0] depth_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [7:0]  scan_out;

  dfp u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tdc_valid     (tdc_valid),
    .tdc_column    (tdc_column),
    .tdc_time      (tdc_time),
    .tdc_period    (tdc_period),
    .tdc_row_start (tdc_row_start),
    .tdc_row_end   (tdc_row_end),
    .tdc_row       (tdc_row),
    .depth_valid   (depth_valid),
    .depth_data    (depth_data),
    .depth_ready   (1'b1),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h0),
    .scan_out      (scan_out)
  );

  // Valid pipeline of each lane: pin, accept, product, phase, event
  logic [LANES-1:0][4:0] lane_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_valid[lane] = {u_dut.u_lane[lane].u_event_lane.pin_valid,
                               u_dut.u_lane[lane].u_event_lane.accept_valid,
                               u_dut.u_lane[lane].u_event_lane.product_valid,
                               u_dut.u_lane[lane].u_event_lane.phase_valid,
                               u_dut.u_lane[lane].u_event_lane.ev_valid};
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  // Every unit leaves reset exactly RELEASE_EDGES edges of clk after rst_n,
  // all in the same cycle
  task automatic check_release(input string name);
    logic [UNITS-1:0] units;
    int               edges;
    edges = 0;
    units = u_dut.unit_rst_n;
    while (units != '1 && edges < 4 * RELEASE_EDGES) begin
      @(posedge clk);
      #1;
      edges++;
      units = u_dut.unit_rst_n;
      checks++;
      if (units != '0 && units != '1) begin
        errors++;
        $display("ERROR %0t: %s: units apart at edge %0d, unit_rst_n %b", $time, name, edges, units);
      end
    end
    checks++;
    if (units != '1 || edges != RELEASE_EDGES) begin
      errors++;
      $display("ERROR %0t: %s: units released after %0d edges, expected %0d", $time, name, edges,
               RELEASE_EDGES);
    end
  endtask

  // rst_n clears the units and the valid pipeline of every lane at once,
  // before the next edge of clk
  task automatic check_assertion(input string name);
    logic [LANES-1:0][4:0] filled;
    filled = lane_valid;
    checks++;
    if (filled != '1) begin
      errors++;
      $display("ERROR %0t: %s: lane valids %b before the reset, the traffic did not fill them", $time,
               name, filled);
    end
    rst_n = 1'b0;
    #1;
    checks++;
    if (u_dut.unit_rst_n != '0) begin
      errors++;
      $display("ERROR %0t: %s: unit_rst_n %b after rst_n fell", $time, name, u_dut.unit_rst_n);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      checks++;
      if (lane_valid[lane] != '0) begin
        errors++;
        $display("ERROR %0t: %s: lane %0d valids %b (pin, accept, product, phase, event) after rst_n fell",
                 $time, name, lane, lane_valid[lane]);
      end
    end
  endtask

  // A row opens and every lane sends an event in each cycle
  task automatic start_traffic();
    @(negedge clk);
    tdc_row_start = 1'b1;
    @(negedge clk);
    tdc_row_start = 1'b0;
    for (int cycle = 0; cycle < 12; cycle++) begin
      tdc_valid = '1;
      for (int lane = 0; lane < LANES; lane++) begin
        tdc_column[7 * lane +: 7] = 7'($urandom_range(COLUMNS - 1));
        tdc_time[12 * lane +: 12] = 12'($urandom);
      end
      @(negedge clk);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  initial begin
    // Power-up reset, released between edges of both clocks
    repeat (6) @(posedge pclk);
    #3;
    presetn = 1'b1;
    @(posedge clk);
    #3;
    rst_n = 1'b1;
    check_release("power-up reset");

    // Reset in the middle of traffic, asserted between edges of clk
    for (int round = 0; round < 3; round++) begin
      start_traffic();
      @(posedge clk);
      #(1 + round);
      check_assertion($sformatf("reset %0d", round));
      tdc_valid = '0;
      repeat (5) @(posedge pclk);
      @(posedge clk);
      #(2 + round);
      rst_n = 1'b1;
      check_release($sformatf("reset %0d", round));
    end

    $display("tb_dfp_resets: NUM_BANKS %0d, %0d units, %0d checks, %0d errors", NUM_BANKS, UNITS, checks,
             errors);
    if (errors != 0) $fatal(1, "tb_dfp_resets FAILED");
    $display("tb_dfp_resets PASSED");
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "tb_dfp_resets timed out");
  end

endmodule
