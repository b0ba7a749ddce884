// ----------------------------------------------------------------------------
// dfp_event_lane.sv : event phase, cosine and sine lookup
// ----------------------------------------------------------------------------

module dfp_event_lane
  import dfp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // TDC pins of this lane
  input  logic                   tdc_valid,
  input  logic [COLUMN_BITS-1:0] tdc_column,
  input  logic [TIME_BITS-1:0]   tdc_time,
  input  logic                   tdc_period,

  // Row state
  input  logic                   event_accept,
  input  logic                   event_half,
  input  logic [19:0]            row_recip0,
  input  logic [19:0]            row_recip1,

  // Event to the bank queues
  output logic                   ev_valid,
  output logic [1:0]             ev_bank,
  output logic [WORD_BITS-1:0]   ev_word,
  output logic                   ev_period,
  output logic                   ev_half,
  output logic [7:0]             ev_cos,
  output logic [7:0]             ev_sin,
  output logic [1:0]             busy
);

  // ==========================================================================
  // Pin register
  // ==========================================================================

  logic                   pin_valid;
  logic [COLUMN_BITS-1:0] pin_column;
  logic [TIME_BITS-1:0]   pin_time;
  logic                   pin_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= tdc_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_column <= tdc_column;
    pin_time   <= tdc_time;
    pin_period <= tdc_period;
  end

  // ==========================================================================
  // Row acceptance and column split
  // ==========================================================================

  logic                   accept_valid;
  logic                   accept_half;
  logic [1:0]             accept_bank;
  logic [WORD_BITS-1:0]   accept_word;
  logic [TIME_BITS-1:0]   accept_time;
  logic                   accept_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= pin_valid & event_accept;
    end
  end

  always_ff @(posedge clk) begin
    accept_half   <= event_half;
    accept_bank   <= 2'(pin_column % NUM_BANKS);
    accept_word   <= WORD_BITS'(pin_column / NUM_BANKS);
    accept_time   <= pin_time;
    accept_period <= pin_period;
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // The 12 x 20 product is split into three 4-bit slices of the timestamp
  // and summed in the next stage. Only bits 25:16 of the product are used,
  // so each slice keeps the bits below 26 after its shift.
  logic [19:0] recip;
  logic [23:0] low_term;
  logic [21:0] mid_term;
  logic [17:0] high_term;
  logic [23:0] product_low;
  logic [21:0] product_mid;
  logic [17:0] product_high;

  logic        product_valid;
  logic        product_half;
  logic [1:0]  product_bank;
  logic [WORD_BITS-1:0] product_word;
  logic        product_period;

  assign recip     = accept_period ? row_recip1 : row_recip0;
  assign low_term  = accept_time[3:0] * recip;
  assign mid_term  = accept_time[7:4] * recip;
  assign high_term = accept_time[11:8] * recip[17:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= accept_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_low    <= low_term;
    product_mid    <= mid_term;
    product_high   <= high_term;
    product_half   <= accept_half;
    product_bank   <= accept_bank;
    product_word   <= accept_word;
    product_period <= accept_period;
  end

  // ==========================================================================
  // Phase
  // ==========================================================================

  logic [9:0]  phase;

  logic        phase_valid;
  logic        phase_half;
  logic [1:0]  phase_bank;
  logic [WORD_BITS-1:0] phase_word;
  logic        phase_period;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase        <= 10'(({2'b00, product_low} + {product_mid, 4'b0000} + {product_high, 8'b0000_0000}) >> 16);
    phase_half   <= product_half;
    phase_bank   <= product_bank;
    phase_word   <= product_word;
    phase_period <= product_period;
  end

  // ==========================================================================
  // Cosine and sine
  // ==========================================================================

  logic [6:0] table_sine;
  logic [6:0] table_cosine;
  logic [6:0] sine_magnitude;
  logic [6:0] cosine_magnitude;
  logic       sine_negative;
  logic       cosine_negative;

  dfp_sine_table u_sine_table (
    .index  (phase[7:0]),
    .sine   (table_sine),
    .cosine (table_cosine)
  );

  // Odd quadrants mirror the index, and cosine leads sine by one quadrant
  assign sine_magnitude   = phase[8] ? table_cosine : table_sine;
  assign cosine_magnitude = phase[8] ? table_sine : table_cosine;
  assign sine_negative    = phase[9];
  assign cosine_negative  = phase[9] ^ phase[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= phase_valid;
    end
  end

  always_ff @(posedge clk) begin
    ev_cos    <= cosine_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
    ev_sin    <= sine_negative ? -{1'b0, sine_magnitude} : {1'b0, sine_magnitude};
    ev_half   <= phase_half;
    ev_bank   <= phase_bank;
    ev_word   <= phase_word;
    ev_period <= phase_period;
  end

  // ==========================================================================
  // Busy flags per row half
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        busy[half] <= (accept_valid & (accept_half == half[0]))
                    | (product_valid & (product_half == half[0]))
                    | (phase_valid & (phase_half == half[0]))
                    | (ev_valid & (ev_half == half[0]));
      end
    end
  end

endmodule
