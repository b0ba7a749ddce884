// ----------------------------------------------------------------------------
// dfp_depth.sv : CORDIC phase, wrap count, depth and confidence, 100 MHz
// ----------------------------------------------------------------------------

// verilator lint_off UNUSEDPARAM
module dfp_depth #(
  // Cycles from the period 1 beat to px_valid
  localparam int LATENCY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_on UNUSEDPARAM

  // Fused sums, period 0 then period 1 on the next cycle
  input  logic        fz_valid,
  input  logic        fz_period,
  input  logic [23:0] fz_re,
  input  logic [23:0] fz_im,
  input  logic        fz_present,
  input  logic [6:0]  fz_row,
  input  logic        fz_eor,

  // Constants, stable during a pass
  input  logic [17:0] cfg_ratio,
  input  logic [15:0] cfg_depth_scale,
  input  logic [2:0]  cfg_num_cand_m1,
  input  logic [15:0] cfg_wrap_tol,
  input  logic [3:0]  cfg_conf_shift,
  input  logic [7:0]  cfg_conf_min,

  // Depth pixel
  output logic        px_valid,
  output logic [15:0] px_depth,
  output logic [7:0]  px_conf,
  output logic [6:0]  px_row,
  output logic        px_eor
);

  // --------------------------------------------------------------------------
  // CORDIC datapath
  // --------------------------------------------------------------------------

  // An input of 2^23 on both axes grows to 1.6468 * 2^23.5 = 19.5e6 < 2^25,
  // so 26 signed bits hold every x and y without overflow.
  localparam int VECTOR_BITS = 26;
  localparam int STEPS       = 14;
  localparam int STAGES      = 8;

  // ATAN[i] = floor(65536 * atan(2^-i) / (2 * pi) + 0.5), computed in double
  // precision with Python's math module
  localparam logic [15:0] ATAN [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81,   16'd41,   16'd20,   16'd10,   16'd5,   16'd3,   16'd1
  };

  typedef struct packed {
    logic signed [VECTOR_BITS-1:0] x;
    logic signed [VECTOR_BITS-1:0] y;
    logic [15:0]                   z;
  } vector_t;

  typedef struct packed {
    logic       period;
    logic       present;
    logic [6:0] row;
    logic       eor;
  } beat_t;

  function automatic vector_t rotate(vector_t v, int step);
    vector_t r;
    if (!v.y[VECTOR_BITS-1]) begin
      r.x = v.x + (v.y >>> step);
      r.y = v.y - (v.x >>> step);
      r.z = v.z + ATAN[step];
    end else begin
      r.x = v.x - (v.y >>> step);
      r.y = v.y + (v.x >>> step);
      r.z = v.z - ATAN[step];
    end
    return r;
  endfunction

  vector_t entry;

  // Left half-plane fold, in a stage of its own. With step 0 behind it, the
  // stage took 9.4 ns of the 10.0 ns cycle at the slow corner.
  always_comb begin
    entry.x = VECTOR_BITS'(signed'(fz_re));
    entry.y = VECTOR_BITS'(signed'(fz_im));
    entry.z = 16'h0000;
    if (fz_re[23]) begin
      entry.x = -entry.x;
      entry.y = -entry.y;
      entry.z = 16'h8000;
    end
  end

  vector_t vector_q [1:STAGES];
  beat_t   beat_q   [1:STAGES];
  logic    valid_q  [1:STAGES];

  always_ff @(posedge clk) begin
    vector_q[1] <= entry;
    beat_q[1]   <= '{period: fz_period, present: fz_present, row: fz_row, eor: fz_eor};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q[1] <= 1'b0;
    end else begin
      valid_q[1] <= fz_valid;
    end
  end

  // Two steps per stage from step 0, and step 12 alone in the last stage
  for (genvar s = 2; s <= STAGES; s++) begin : g_stage
    if (2*s - 3 < STEPS - 1) begin : g_two
      always_ff @(posedge clk) begin
        vector_q[s] <= rotate(rotate(vector_q[s-1], 2*s-4), 2*s-3);
      end
    end else begin : g_one
      always_ff @(posedge clk) begin
        vector_q[s] <= rotate(vector_q[s-1], 2*s-4);
      end
    end

    always_ff @(posedge clk) begin
      beat_q[s] <= beat_q[s-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q[s] <= 1'b0;
      end else begin
        valid_q[s] <= valid_q[s-1];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Last step and period alignment
  // --------------------------------------------------------------------------

  localparam int AMP_BITS = VECTOR_BITS - 1;

  logic [AMP_BITS-1:0] last_amp;
  logic [15:0]         last_phase;
  beat_t               last_beat;
  logic                last_valid;

  // y is not needed after the last step
  always_comb begin
    if (!vector_q[STAGES].y[VECTOR_BITS-1]) begin
      last_amp   = AMP_BITS'(vector_q[STAGES].x + (vector_q[STAGES].y >>> (STEPS-1)));
      last_phase = vector_q[STAGES].z + ATAN[STEPS-1];
    end else begin
      last_amp   = AMP_BITS'(vector_q[STAGES].x - (vector_q[STAGES].y >>> (STEPS-1)));
      last_phase = vector_q[STAGES].z - ATAN[STEPS-1];
    end
  end

  assign last_beat  = beat_q[STAGES];
  assign last_valid = valid_q[STAGES];

  logic [15:0]         phase0;
  logic [AMP_BITS-1:0] amp0;
  logic [15:0]         phase1;
  logic [AMP_BITS-1:0] amp1;
  logic                present1;
  logic [6:0]          row1;
  logic                eor1;
  logic                valid1;

  // x never falls below zero after the fold, so it is kept unsigned
  always_ff @(posedge clk) begin
    if (last_valid && !last_beat.period) begin
      phase0 <= last_phase;
      amp0   <= last_amp;
    end
    phase1   <= last_phase;
    amp1     <= last_amp;
    present1 <= last_beat.present;
    row1     <= last_beat.row;
    eor1     <= last_beat.eor;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= last_valid && last_beat.period;
    end
  end

  // Partial products of period 0's phase
  logic [24:0] ratio_low_product;
  logic [22:0] ratio_high_product;
  logic [23:0] scale_low_product;
  logic [23:0] scale_high_product;

  always_ff @(posedge clk) begin
    if (last_valid && last_beat.period) begin
      ratio_low_product  <= phase0 * cfg_ratio[8:0];
      ratio_high_product <= 23'(phase0 * cfg_ratio[17:9]);
      scale_low_product  <= phase0 * cfg_depth_scale[7:0];
      scale_high_product <= phase0 * cfg_depth_scale[15:8];
    end
  end

  // --------------------------------------------------------------------------
  // Wrap offset, depth fraction and amplitude
  // --------------------------------------------------------------------------

  logic [15:0] offset;
  logic [15:0] fraction;

  // Subtracting phase 1 above bit 16 leaves the shifted quotient exact
  assign offset   = 16'((32'(ratio_low_product) + {ratio_high_product, 9'b0}
                         - {phase1, 16'b0}) >> 16);
  assign fraction = 16'((32'(scale_low_product) + {scale_high_product, 8'b0}) >> 16);

  logic [15:0]         offset2;
  logic [15:0]         fraction2;
  logic [AMP_BITS-1:0] amp2;
  logic                present2;
  logic [6:0]          row2;
  logic                eor2;
  logic                valid2;

  always_ff @(posedge clk) begin
    offset2   <= offset;
    fraction2 <= fraction;
    amp2      <= (amp1 < amp0) ? amp1 : amp0;
    present2  <= present1;
    row2      <= row1;
    eor2      <= eor1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate differences
  // --------------------------------------------------------------------------

  localparam int CANDIDATES = 8;

  logic [15:0]         ratio_once;
  logic [15:0]         ratio_twice;
  logic [15:0]         ratio_four;
  logic [15:0]         difference [CANDIDATES];
  logic [AMP_BITS-1:0] amp_shifted;

  assign ratio_once  = cfg_ratio[15:0];
  assign ratio_twice = {cfg_ratio[14:0], 1'b0};
  assign ratio_four  = {cfg_ratio[13:0], 2'b0};

  always_comb begin
    for (int n = 0; n < CANDIDATES; n++) begin
      difference[n] = offset2
                    + (n[0] ? ratio_once  : 16'h0000)
                    + (n[1] ? ratio_twice : 16'h0000)
                    + (n[2] ? ratio_four  : 16'h0000);
    end
  end

  assign amp_shifted = amp2 >> cfg_conf_shift;

  logic [15:0] difference3 [CANDIDATES];
  logic [15:0] fraction3;
  logic [7:0]  level_low3;
  logic        level_high3;
  logic        present3;
  logic [6:0]  row3;
  logic        eor3;
  logic        valid3;

  always_ff @(posedge clk) begin
    difference3 <= difference;
    fraction3   <= fraction2;
    level_low3  <= amp_shifted[7:0];
    level_high3 <= |amp_shifted[AMP_BITS-1:8];
    present3    <= present2;
    row3        <= row2;
    eor3        <= eor2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  // --------------------------------------------------------------------------
  // Candidate errors and first comparison
  // --------------------------------------------------------------------------

  // Unused candidates get an error above the largest real one, 32768. Ties
  // keep the lower count, which is always on the left of a comparison.
  logic [15:0] error [CANDIDATES];

  always_comb begin
    for (int n = 0; n < CANDIDATES; n++) begin
      error[n] = difference3[n][15] ? 16'(-difference3[n]) : difference3[n];
      if (3'(n) > cfg_num_cand_m1) begin
        error[n] = 16'hFFFF;
      end
    end
  end

  logic [15:0] pair_error4 [CANDIDATES/2];
  logic [2:0]  pair_count4 [CANDIDATES/2];
  logic [15:0] fraction4;
  logic [7:0]  level_low4;
  logic        level_high4;
  logic        present4;
  logic [6:0]  row4;
  logic        eor4;
  logic        valid4;

  always_ff @(posedge clk) begin
    for (int p = 0; p < CANDIDATES/2; p++) begin
      if (error[2*p+1] < error[2*p]) begin
        pair_error4[p] <= error[2*p+1];
        pair_count4[p] <= 3'(2*p+1);
      end else begin
        pair_error4[p] <= error[2*p];
        pair_count4[p] <= 3'(2*p);
      end
    end
    fraction4   <= fraction3;
    level_low4  <= level_low3;
    level_high4 <= level_high3;
    present4    <= present3;
    row4        <= row3;
    eor4        <= eor3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  // --------------------------------------------------------------------------
  // Remaining comparisons
  // --------------------------------------------------------------------------

  logic [15:0] quad_error [2];
  logic [2:0]  quad_count [2];
  logic [15:0] best_error;
  logic [2:0]  best_count;

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      if (pair_error4[2*q+1] < pair_error4[2*q]) begin
        quad_error[q] = pair_error4[2*q+1];
        quad_count[q] = pair_count4[2*q+1];
      end else begin
        quad_error[q] = pair_error4[2*q];
        quad_count[q] = pair_count4[2*q];
      end
    end
    if (quad_error[1] < quad_error[0]) begin
      best_error = quad_error[1];
      best_count = quad_count[1];
    end else begin
      best_error = quad_error[0];
      best_count = quad_count[0];
    end
  end

  logic [15:0] best_error5;
  logic [2:0]  best_count5;
  logic [15:0] fraction5;
  logic [7:0]  level_low5;
  logic        level_high5;
  logic        present5;
  logic [6:0]  row5;
  logic        eor5;
  logic        valid5;

  always_ff @(posedge clk) begin
    best_error5 <= best_error;
    best_count5 <= best_count;
    fraction5   <= fraction4;
    level_low5  <= level_low4;
    level_high5 <= level_high4;
    present5    <= present4;
    row5        <= row4;
    eor5        <= eor4;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  // --------------------------------------------------------------------------
  // Depth and confidence
  // --------------------------------------------------------------------------

  logic [18:0] depth_sum;
  logic [15:0] depth;
  logic        faint;
  logic        ambiguous;
  logic [7:0]  confidence;

  assign depth_sum = 19'(fraction5)
                   + (best_count5[0] ? 19'(cfg_depth_scale)         : 19'h0)
                   + (best_count5[1] ? {2'b0, cfg_depth_scale, 1'b0} : 19'h0)
                   + (best_count5[2] ? {1'b0, cfg_depth_scale, 2'b0} : 19'h0);
  assign depth     = (|depth_sum[18:16]) ? 16'hFFFF : depth_sum[15:0];

  assign faint      = !level_high5 && (level_low5 < cfg_conf_min);
  assign ambiguous  = best_error5 > cfg_wrap_tol;
  assign confidence = level_high5 ? 8'hFF : level_low5;

  always_ff @(posedge clk) begin
    px_depth <= present5 ? depth : 16'h0000;
    px_conf  <= (present5 && !faint && !ambiguous) ? confidence : 8'h00;
    px_row   <= row5;
    px_eor   <= eor5;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      px_valid <= 1'b0;
    end else begin
      px_valid <= valid5;
    end
  end

endmodule
