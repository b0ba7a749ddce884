// ----------------------------------------------------------------------------
// dfp_depth_out.sv : depth stream port and pipeline stall, 100 MHz grade
// ----------------------------------------------------------------------------

module dfp_depth_out #(
  parameter int DEPTH_LATENCY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Pixel pipeline clock and control
  output logic        pipe_clk,
  output logic        pipe_run,
  output logic        pipe_enable,
  output logic        pipe_empty,
  input  logic        start_pending,
  input  logic        front_active,
  input  logic        front_hold,

  // Depth unit, on the pipeline clock
  input  logic        px_valid,
  input  logic [15:0] px_depth,
  input  logic [7:0]  px_conf,
  input  logic [6:0]  px_row,
  input  logic        px_eor,

  // Depth stream
  output logic        depth_valid,
  output logic [31:0] depth_data,
  input  logic        depth_ready
);

  // DEPTH_LATENCY must equal LATENCY of the depth unit. PIXEL_LATENCY is the
  // number of cycles from the last front-end cycle of a pass to the period 1
  // beat of its last pixel, and the flush keeps two cycles in hand.
  localparam int PIXEL_LATENCY = 10;
  localparam int FLUSH_CYCLES  = PIXEL_LATENCY + DEPTH_LATENCY + 2;
  localparam int FLUSH_BITS    = $clog2(FLUSH_CYCLES + 1);

  // ---------------------------------------------------------------------------
  // Pipeline clock
  // ---------------------------------------------------------------------------

  // The pipeline clock runs while a pass is waiting, running or still in
  // flight, and stops for a cycle when the output has no room or the bank
  // pixel due is not there. A stopped pipeline keeps every register, so a
  // stall never loses or repeats a pixel.
  logic [FLUSH_BITS-1:0] flush_count;
  logic                  busy;
  logic                  take;

  assign busy        = start_pending || front_active || flush_count != '0;
  assign pipe_enable = pipe_run && busy && !front_hold;
  assign pipe_empty  = !front_active && flush_count == '0;
  assign take        = px_valid && pipe_enable;

  dfp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (front_active) begin
      flush_count <= FLUSH_BITS'(FLUSH_CYCLES);
    end else if (pipe_enable && flush_count != '0) begin
      flush_count <= flush_count - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Output buffer
  // ---------------------------------------------------------------------------

  // Two entries: the pin register and a spare. Pixels come at most every
  // other cycle, so the pipeline runs whenever the entries held plus the
  // pixel taken now leave one free for the next edge.
  logic        spare_valid;
  logic [31:0] spare_data;
  logic [31:0] px_word;
  logic        transfer;

  // A pixel sent with confidence 0 carries depth 0
  assign px_word  = {px_row, px_eor, px_conf, (px_conf != 8'h00) ? px_depth : 16'h0000};
  assign transfer = depth_valid && depth_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_run <= 1'b1;
    end else begin
      pipe_run <= !(spare_valid || (depth_valid && take));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      depth_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (transfer || !depth_valid) begin
      depth_valid <= spare_valid || take;
      spare_valid <= spare_valid && take;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer || !depth_valid) begin
      if (spare_valid) begin
        depth_data <= spare_data;
        spare_data <= px_word;
      end else if (take) begin
        depth_data <= px_word;
      end
    end else if (take) begin
      spare_data <= px_word;
    end
  end

endmodule
