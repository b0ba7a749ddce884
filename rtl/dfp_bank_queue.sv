// ----------------------------------------------------------------------------
// dfp_bank_queue.sv : per-lane event queues with round-robin issue
// ----------------------------------------------------------------------------

module dfp_bank_queue
  import dfp_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // Events from the lanes
  input  logic [LANES-1:0]                 lane_valid,
  input  logic [LANES-1:0][1:0]            lane_bank,
  input  logic [LANES-1:0][WORD_BITS-1:0]  lane_word,
  input  logic [LANES-1:0]                 lane_period,
  input  logic [LANES-1:0]                 lane_half,
  input  logic [LANES-1:0][7:0]            lane_cos,
  input  logic [LANES-1:0][7:0]            lane_sin,

  // Issued event
  output logic                             issue_valid,
  output logic [WORD_BITS-1:0]             issue_word,
  output logic                             issue_period,
  output logic                             issue_half,
  output logic [7:0]                       issue_cos,
  output logic [7:0]                       issue_sin,

  // Drops in the cycle before, and queued events per row half
  output logic [2:0]                       drop_count,
  output logic [1:0]                       busy
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int LANE_BITS    = $clog2(LANES);

  typedef struct packed {
    logic [WORD_BITS-1:0] word;
    logic                 period;
    logic                 half;
    logic [7:0]           cos;
    logic [7:0]           sin;
  } entry_t;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  entry_t [LANES-1:0][QUEUE_DEPTH-1:0]  entry;
  logic   [LANES-1:0][QUEUE_DEPTH-1:0]  entry_valid;
  logic   [LANES-1:0][POINTER_BITS-1:0] write_pointer;
  logic   [LANES-1:0][POINTER_BITS-1:0] read_pointer;
  logic   [LANE_BITS-1:0]               last_lane;

  logic   [LANES-1:0]                   lane_hit;
  logic   [LANES-1:0]                   lane_full;
  logic   [LANES-1:0]                   lane_append;
  logic   [LANES-1:0]                   lane_drop;
  logic   [LANES-1:0]                   lane_request;
  entry_t [LANES-1:0]                   lane_head;

  // Full and non-empty come from the registered state, so an arriving event
  // sees the queue as it was at the start of the cycle and can issue one
  // cycle after it is appended at the earliest.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane]     = lane_valid[lane] & (lane_bank[lane] == 2'(BANK_INDEX));
      lane_full[lane]    = entry_valid[lane][write_pointer[lane]];
      lane_append[lane]  = lane_hit[lane] & ~lane_full[lane];
      lane_drop[lane]    = lane_hit[lane] & lane_full[lane];
      lane_request[lane] = entry_valid[lane][read_pointer[lane]];
      lane_head[lane]    = entry[lane][read_pointer[lane]];
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  logic                 grant_valid;
  logic [LANE_BITS-1:0] grant_lane;

  // First requesting lane after the last issued one, lane order wrapping
  always_comb begin
    grant_valid = 1'b0;
    grant_lane  = last_lane;
    for (int offset = LANES; offset >= 1; offset--) begin
      if (lane_request[LANE_BITS'(last_lane + offset)]) begin
        grant_valid = 1'b1;
        grant_lane  = LANE_BITS'(last_lane + offset);
      end
    end
  end

  // ==========================================================================
  // Queue update
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      last_lane     <= LANE_BITS'(LANES - 1);
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_append[lane]) begin
          entry_valid[lane][write_pointer[lane]] <= 1'b1;
          write_pointer[lane]                    <= write_pointer[lane] + 1'b1;
        end
      end
      if (grant_valid) begin
        entry_valid[grant_lane][read_pointer[grant_lane]] <= 1'b0;
        read_pointer[grant_lane]                          <= read_pointer[grant_lane] + 1'b1;
        last_lane                                         <= grant_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_append[lane]) begin
        entry[lane][write_pointer[lane]] <= '{
          word:   lane_word[lane],
          period: lane_period[lane],
          half:   lane_half[lane],
          cos:    lane_cos[lane],
          sin:    lane_sin[lane]
        };
      end
    end
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_word   <= lane_head[grant_lane].word;
    issue_period <= lane_head[grant_lane].period;
    issue_half   <= lane_head[grant_lane].half;
    issue_cos    <= lane_head[grant_lane].cos;
    issue_sin    <= lane_head[grant_lane].sin;
  end

  // ==========================================================================
  // Drop count and busy flags
  // ==========================================================================

  logic [1:0] queued_half;
  logic [2:0] drop_total;

  always_comb begin
    drop_total = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      drop_total = drop_total + 3'(lane_drop[lane]);
    end
  end

  always_comb begin
    queued_half = {issue_valid & issue_half, issue_valid & ~issue_half};
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        queued_half[1] = queued_half[1] | (entry_valid[lane][slot] & entry[lane][slot].half);
        queued_half[0] = queued_half[0] | (entry_valid[lane][slot] & ~entry[lane][slot].half);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= 3'd0;
      busy       <= 2'b00;
    end else begin
      drop_count <= drop_total;
      busy       <= queued_half;
    end
  end

endmodule
