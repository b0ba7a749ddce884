// ----------------------------------------------------------------------------
// dfp_scan_tb.sv : scan shift flush of every chain on the netlist
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dfp_scan_tb;

  localparam int CHAINS      = 8;
  localparam int HALF_PERIOD = 20;
  localparam int MARGIN      = 64;
  localparam int MAX_CYCLES  = 8192;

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

  // Shift clocks, both 40 ns and in phase
  always #HALF_PERIOD clk = ~clk;
  always #HALF_PERIOD pclk = ~pclk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // A walking one, a walking zero and then 0011 pairs, each placed by chain
  // so that a chain fed from another scan input cannot match.
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 32) begin
      return cycle == 8 + chain;
    end
    if (cycle < 64) begin
      return cycle != 40 + chain;
    end
    return 1'(((cycle + chain) >> 1) & 1);
  endfunction

  // ==========================================================================
  // Flush
  // ==========================================================================

  int   length     [CHAINS];
  int   inverted   [CHAINS];
  int   mismatches [CHAINS];
  int   unknowns   [CHAINS];
  int   checked    [CHAINS];
  logic history    [CHAINS][MAX_CYCLES];

  // Delay at which a chain's output matches its own pattern, or -1
  function automatic int observed_delay(int chain, int cycles);
    for (int delay = 0; delay < cycles - MARGIN; delay++) begin
      bit aligned = 1'b1;
      for (int cycle = delay; cycle < cycles && aligned; cycle++) begin
        aligned = history[chain][cycle] === (pattern(chain, cycle - delay) ^ 1'(inverted[chain]));
      end
      if (aligned) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int chain_count;
    int longest;
    int cycles;
    bit failed;

    // Expected lengths from the netlist
    failed = 1'b0;
    longest = 0;
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $fatal(1, "SCAN SIM FAIL: +chains=%0d missing or not %0d", chain_count, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), value)) begin
        $fatal(1, "SCAN SIM FAIL: no expected length for chain %0d", chain);
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), value)) begin
        $fatal(1, "SCAN SIM FAIL: no polarity for chain %0d", chain);
      end
      inverted[chain] = value;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = 2 * longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "SCAN SIM FAIL: %0d shift cycles exceed the history of %0d", cycles, MAX_CYCLES);
    end

    // Shift mode, resets inactive
    scan_mode     = 1'b1;
    scan_en       = 1'b1;
    rst_n         = 1'b1;
    presetn       = 1'b1;
    scan_in       = '0;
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

    // Outputs are read and inputs changed at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = scan_out[chain];
        history[chain][cycle] = value;
        if (cycle >= length[chain]) begin
          checked[chain]++;
          if ($isunknown(value)) begin
            unknowns[chain]++;
          end else if (value !== (pattern(chain, cycle - length[chain]) ^ 1'(inverted[chain]))) begin
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    // Result by chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0d cycles checked, %0d wrong, %0d unknown",
               chain, length[chain], checked[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        int delay;
        failed = 1'b1;
        delay = observed_delay(chain, cycles);
        if (delay < 0) begin
          $display("chain %0d: scan_out[%0d] matches the pattern of scan_in[%0d] at no delay",
                   chain, chain, chain);
        end else begin
          $display("chain %0d: scan_out[%0d] shows the pattern delayed by %0d cycles",
                   chain, chain, delay);
        end
      end
    end
    if (failed) begin
      $fatal(1, "SCAN SIM FAIL");
    end
    $display("SCAN SIM PASS: %0d chains flushed in %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
