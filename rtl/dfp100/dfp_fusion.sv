// ----------------------------------------------------------------------------
// dfp_fusion.sv : neighbour weights and weighted sums, 100 MHz grade
// ----------------------------------------------------------------------------

module dfp_fusion (
  input  logic                 clk,
  input  logic                 rst_n,

  // Constants, taken at pass start
  input  logic                 pass_load,
  input  logic [63:0]          cfg_weights,
  input  logic [17:0]          cfg_ratio,
  input  logic [15:0]          cfg_depth_scale,
  input  logic [2:0]           cfg_num_cand_m1,
  input  logic [15:0]          cfg_wrap_tol,
  input  logic [3:0]           cfg_conf_shift,
  input  logic [7:0]           cfg_conf_min,

  // Window, period 0 in the marked cycle and period 1 in the next
  input  logic                 win_mark,
  input  logic [6:0]           win_row,
  input  logic                 win_eor,
  input  logic [8:0]           win_present,
  input  logic [8:0][31:0]     dist_sketch,
  input  logic [8:0][31:0]     sum_sketch,

  // Fused sums, period 0 beat then period 1 beat
  output logic                 fz_valid,
  output logic                 fz_period,
  output logic signed [23:0]   fz_re,
  output logic signed [23:0]   fz_im,
  output logic                 fz_present,
  output logic [6:0]           fz_row,
  output logic                 fz_eor,

  // Depth constants held for the pass
  output logic [17:0]          hold_ratio,
  output logic [15:0]          hold_depth_scale,
  output logic [2:0]           hold_num_cand_m1,
  output logic [15:0]          hold_wrap_tol,
  output logic [3:0]           hold_conf_shift,
  output logic [7:0]           hold_conf_min
);

  localparam int CENTRE = 4;

  // Window position of neighbour n
  function automatic int neighbour(int n);
    return (n < CENTRE) ? n : n + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Pass constants
  // ---------------------------------------------------------------------------

  logic [63:0] weight_table;

  always_ff @(posedge clk) begin
    if (pass_load) begin
      weight_table     <= cfg_weights;
      hold_ratio       <= cfg_ratio;
      hold_depth_scale <= cfg_depth_scale;
      hold_num_cand_m1 <= cfg_num_cand_m1;
      hold_wrap_tol    <= cfg_wrap_tol;
      hold_conf_shift  <= cfg_conf_shift;
      hold_conf_min    <= cfg_conf_min;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat and pixel information
  // ---------------------------------------------------------------------------

  // beat[n] is high n cycles after the period 0 cycle of a pixel
  logic [7:1] beat;
  logic [8:0] info       [1:6];
  logic [8:0] present_at [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
    end else begin
      beat <= {beat[6:1], win_mark};
    end
  end

  always_ff @(posedge clk) begin
    info[1]       <= {win_present[CENTRE], win_eor, win_row};
    present_at[1] <= win_present;
    for (int i = 2; i <= 6; i++) begin
      info[i] <= info[i-1];
    end
    for (int i = 2; i <= 3; i++) begin
      present_at[i] <= present_at[i-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: component differences
  // ---------------------------------------------------------------------------

  // Each magnitude is kept as the difference inverted by its sign, and the
  // sign is added back as a carry in stage 2.
  logic signed [16:0] re_difference [8];
  logic signed [16:0] im_difference [8];
  logic [15:0]        re_magnitude  [8];
  logic [15:0]        im_magnitude  [8];
  logic               re_negative   [8];
  logic               im_negative   [8];

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      re_difference[n] = 17'($signed(dist_sketch[neighbour(n)][15:0]))
                       - 17'($signed(dist_sketch[CENTRE][15:0]));
      im_difference[n] = 17'($signed(dist_sketch[neighbour(n)][31:16]))
                       - 17'($signed(dist_sketch[CENTRE][31:16]));
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      re_magnitude[n] <= re_difference[n][15:0] ^ {16{re_difference[n][16]}};
      im_magnitude[n] <= im_difference[n][15:0] ^ {16{im_difference[n][16]}};
      re_negative[n]  <= re_difference[n][16];
      im_negative[n]  <= im_difference[n][16];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: L1 distance
  // ---------------------------------------------------------------------------

  // The period 0 part is summed first and added into the period 1 part in
  // the next cycle, so the register holds the whole distance at beat 3.
  logic [17:0] distance [8];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 8; n++) begin
      distance[n] <= 18'(re_magnitude[n]) + 18'(im_magnitude[n])
                   + 18'(re_negative[n]) + 18'(im_negative[n])
                   + (beat[2] ? distance[n] : 18'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: weights
  // ---------------------------------------------------------------------------

  // Index min(15, bitlen(d)) into the table, weight 0 for absent positions
  logic [8:0][3:0] length;
  logic [8:0][3:0] weight;

  always_comb begin
    length = '0;
    for (int n = 0; n < 8; n++) begin
      for (int b = 0; b < 14; b++) begin
        if (distance[n][b]) begin
          length[neighbour(n)] = 4'(b + 1);
        end
      end
      if (distance[n][17:14] != 4'd0) begin
        length[neighbour(n)] = 4'd15;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat[3]) begin
      for (int k = 0; k < 9; k++) begin
        weight[k] <= present_at[3][k] ? weight_table[4*length[k] +: 4] : 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: partial products to six rows
  // ---------------------------------------------------------------------------

  // Five compressor levels here and three in stage 5 leave each stage about
  // 7.5 ns at the slow corner, where six levels and the weight fan-out took
  // 8.9 ns in one cycle.

  // Row 4k + j is bit j of weight k times sketch k, with the sign bit
  // inverted. The last row holds the sum of the offsets that inversion adds,
  // -9 * 15 * 2^15 in 24 bits.
  localparam int          PRODUCT_ROWS = 37;
  localparam logic [23:0] SIGN_OFFSET  = 24'hBC8000;

  logic [PRODUCT_ROWS-1:0][23:0] re_products;
  logic [PRODUCT_ROWS-1:0][23:0] im_products;
  logic [5:0][23:0]              re_reduced;
  logic [5:0][23:0]              im_reduced;
  logic [5:0][23:0]              re_rows;
  logic [5:0][23:0]              im_rows;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      for (int j = 0; j < 4; j++) begin
        logic [15:0] re_term;
        logic [15:0] im_term;
        re_term = weight[k][j] ? sum_sketch[k][15:0]  : 16'd0;
        im_term = weight[k][j] ? sum_sketch[k][31:16] : 16'd0;
        re_products[4*k+j] = 24'({~re_term[15], re_term[14:0]}) << j;
        im_products[4*k+j] = 24'({~im_term[15], im_term[14:0]}) << j;
      end
    end
    re_products[PRODUCT_ROWS-1] = SIGN_OFFSET;
    im_products[PRODUCT_ROWS-1] = SIGN_OFFSET;
  end

  dfp_csa_tree #(
    .IN_ROWS  (PRODUCT_ROWS),
    .OUT_ROWS (6),
    .WIDTH    (24)
  ) u_re_products (
    .rows_in  (re_products),
    .rows_out (re_reduced)
  );

  dfp_csa_tree #(
    .IN_ROWS  (PRODUCT_ROWS),
    .OUT_ROWS (6),
    .WIDTH    (24)
  ) u_im_products (
    .rows_in  (im_products),
    .rows_out (im_reduced)
  );

  always_ff @(posedge clk) begin
    re_rows <= re_reduced;
    im_rows <= im_reduced;
  end

  // ---------------------------------------------------------------------------
  // Stage 5: six rows to two
  // ---------------------------------------------------------------------------

  logic [1:0][23:0] re_pair;
  logic [1:0][23:0] im_pair;
  logic [1:0][23:0] re_pair_rows;
  logic [1:0][23:0] im_pair_rows;

  dfp_csa_tree #(
    .IN_ROWS  (6),
    .OUT_ROWS (2),
    .WIDTH    (24)
  ) u_re_rows (
    .rows_in  (re_rows),
    .rows_out (re_pair)
  );

  dfp_csa_tree #(
    .IN_ROWS  (6),
    .OUT_ROWS (2),
    .WIDTH    (24)
  ) u_im_rows (
    .rows_in  (im_rows),
    .rows_out (im_pair)
  );

  always_ff @(posedge clk) begin
    re_pair_rows <= re_pair;
    im_pair_rows <= im_pair;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: fused sums
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    fz_re <= re_pair_rows[0] + re_pair_rows[1];
    fz_im <= im_pair_rows[0] + im_pair_rows[1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fz_valid  <= 1'b0;
      fz_period <= 1'b0;
    end else begin
      fz_valid  <= beat[6] || beat[7];
      fz_period <= beat[7];
    end
  end

  always_ff @(posedge clk) begin
    if (beat[6]) begin
      {fz_present, fz_eor, fz_row} <= info[6];
    end
  end

endmodule
