// ----------------------------------------------------------------------------
// tb_event_lane.sv : event lane phase and lookup unit test
// ----------------------------------------------------------------------------

module tb_event_lane;
  import dfp_pkg::*;

  localparam int LATENCY = 5;
  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    logic                 valid;
    logic [1:0]           bank;
    logic [WORD_BITS-1:0] word;
    logic                 period;
    logic                 half;
    logic [7:0]           cos;
    logic [7:0]           sin;
  } expect_t;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                   tdc_valid = 1'b0;
  logic [COLUMN_BITS-1:0] tdc_column = '0;
  logic [TIME_BITS-1:0]   tdc_time = '0;
  logic                   tdc_period = 1'b0;
  logic                   event_accept = 1'b0;
  logic                   event_half = 1'b0;
  logic [19:0]            row_recip0 = '0;
  logic [19:0]            row_recip1 = '0;

  logic                   ev_valid;
  logic [1:0]             ev_bank;
  logic [WORD_BITS-1:0]   ev_word;
  logic                   ev_period;
  logic                   ev_half;
  logic [7:0]             ev_cos;
  logic [7:0]             ev_sin;
  logic [1:0]             busy;

  always #5 clk = ~clk;

  dfp_event_lane u_lane (
    .clk          (clk),
    .rst_n        (rst_n),
    .tdc_valid    (tdc_valid),
    .tdc_column   (tdc_column),
    .tdc_time     (tdc_time),
    .tdc_period   (tdc_period),
    .event_accept (event_accept),
    .event_half   (event_half),
    .row_recip0   (row_recip0),
    .row_recip1   (row_recip1),
    .ev_valid     (ev_valid),
    .ev_bank      (ev_bank),
    .ev_word      (ev_word),
    .ev_period    (ev_period),
    .ev_half      (ev_half),
    .ev_cos       (ev_cos),
    .ev_sin       (ev_sin),
    .busy         (busy)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================

  int quarter[257];
  int errors = 0;
  int checks = 0;
  int busy_seen[2] = '{0, 0};

  function automatic int sine_of(input int phase);
    int quadrant;
    int index;
    quadrant = phase / 256;
    index = phase % 256;
    case (quadrant)
      0: return quarter[index];
      1: return quarter[256 - index];
      2: return -quarter[index];
      default: return -quarter[256 - index];
    endcase
  endfunction

  function automatic expect_t model(input logic valid, input int column, input int time_value, input int period,
                                    input int half, input int recip);
    expect_t result;
    longint product;
    int phase;
    product = longint'(time_value) * longint'(recip);
    phase = int'((product >> 16) % 1024);
    result.valid  = valid;
    result.bank   = 2'(column % NUM_BANKS);
    result.word   = WORD_BITS'(column / NUM_BANKS);
    result.period = 1'(period);
    result.half   = 1'(half);
    result.cos    = 8'(sine_of((phase + 256) % 1024));
    result.sin    = 8'(sine_of(phase));
    return result;
  endfunction

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  expect_t pipeline[$];
  logic    accept_next = 1'b0;
  logic    half_next = 1'b0;

  // One event per call; row acceptance follows the event by one cycle, as
  // the row control drives it from its own pin register.
  task automatic drive(input logic valid, input int column, input int time_value, input int period,
                       input logic accept, input logic half);
    int recip;
    @(negedge clk);
    event_accept = accept_next;
    event_half   = half_next;
    tdc_valid    = valid;
    tdc_column   = COLUMN_BITS'(column);
    tdc_time     = TIME_BITS'(time_value);
    tdc_period   = 1'(period);
    accept_next  = accept;
    half_next    = half;
    recip = (period == 1) ? int'(row_recip1) : int'(row_recip0);
    pipeline.push_back(model(valid & accept, column, time_value, period, half, recip));
  endtask

  always @(negedge clk) begin
    expect_t expected;
    if (rst_n && pipeline.size() > LATENCY) begin
      expected = pipeline.pop_front();
      checks++;
      if (ev_valid !== expected.valid) begin
        errors++;
        $display("ERROR %0t: ev_valid %b, expected %b", $time, ev_valid, expected.valid);
      end else if (ev_valid && {ev_bank, ev_word, ev_period, ev_half, ev_cos, ev_sin}
                            !== {expected.bank, expected.word, expected.period, expected.half, expected.cos, expected.sin}) begin
        errors++;
        $display("ERROR %0t: got bank %0d word %0d cos %0d sin %0d, expected bank %0d word %0d cos %0d sin %0d",
                 $time, ev_bank, ev_word, $signed(ev_cos), $signed(ev_sin), expected.bank, expected.word,
                 $signed(expected.cos), $signed(expected.sin));
      end
    end
    if (busy[0]) busy_seen[0]++;
    if (busy[1]) busy_seen[1]++;
  end

  task automatic settle();
    repeat (LATENCY + 2) drive(1'b0, 0, 0, 0, 1'b1, 1'b0);
  endtask

  initial begin
    int period_bins;

    for (int k = 0; k <= 256; k++) begin
      quarter[k] = int'($floor(127.0 * $sin(PI * k / 512.0) + 0.5));
    end
    if (quarter[256] != 127 || quarter[128] != 90 || quarter[1] != 1) begin
      $fatal(1, "sine reference is wrong");
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Every phase: RECIP = 2^16 makes the phase equal to t mod 1024
    row_recip0 = 20'd65536;
    row_recip1 = 20'd65536;
    settle();
    for (int t = 0; t < 4096; t++) begin
      drive(1'b1, $urandom_range(COLUMNS - 1), t, t % 2, 1'b1, 1'(t / 7));
    end
    settle();

    // Programmed periods from 65 to 4095 bins, random timestamps
    for (int block = 0; block < 200; block++) begin
      period_bins = (block == 0) ? 65 : (block == 1) ? 4095 : 65 + $urandom_range(4030);
      row_recip0 = 20'((64'd1 << 26) / period_bins + (((64'd1 << 26) % period_bins) * 2 >= period_bins ? 1 : 0));
      row_recip1 = (block == 2) ? 20'hFFFFF : 20'($urandom_range(20'hFFFFF));
      settle();
      for (int index = 0; index < 40; index++) begin
        drive($urandom_range(3) != 0, $urandom_range(COLUMNS - 1), (index == 0) ? 4095 : $urandom_range(4095),
              $urandom_range(1), $urandom_range(5) != 0, $urandom_range(1));
      end
      settle();
    end

    settle();
    checks++;
    if (busy !== 2'b00 || busy_seen[0] == 0 || busy_seen[1] == 0) begin
      errors++;
      $display("ERROR: busy %b at the end, seen %0d and %0d cycles", busy, busy_seen[0], busy_seen[1]);
    end

    $display("tb_event_lane: NUM_BANKS %0d, %0d checks, %0d errors", NUM_BANKS, checks, errors);
    if (errors != 0) $fatal(1, "tb_event_lane FAILED");
    $display("tb_event_lane PASSED");
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "tb_event_lane timed out");
  end

endmodule
