// ----------------------------------------------------------------------------
// dfp_row_ctrl.sv : row markers, half swap and pass scheduling
// ----------------------------------------------------------------------------

module dfp_row_ctrl
  import dfp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // TDC row markers
  input  logic                          tdc_row_start,
  input  logic                          tdc_row_end,
  input  logic [ROW_BITS-1:0]           tdc_row,

  // Reciprocals from the register file
  input  logic [19:0]                   cfg_recip0,
  input  logic [19:0]                   cfg_recip1,

  // Row state to the event lanes
  output logic                          event_accept,
  output logic                          event_half,
  output logic [19:0]                   row_recip0,
  output logic [19:0]                   row_recip1,

  // Events still on their way, per row half
  input  logic [LANES-1:0][1:0]         lane_busy,
  input  logic [NUM_BANKS-1:0][1:0]     queue_busy,
  input  logic [NUM_BANKS-1:0][1:0]     bank_busy,

  // Bank control
  output logic                          reclaim,
  output logic                          reclaim_half,
  output logic                          drain_start,
  output logic                          drain_half,
  input  logic [NUM_BANKS-1:0]          drain_done,

  // Pass control to the pixel side
  output logic                          pass_start,
  output logic [ROW_BITS-1:0]           pass_row,
  output logic                          pass_flush,
  input  logic                          pass_idle,

  // Counter pulse
  output logic                          overrun_pulse
);

  localparam logic [ROW_BITS-1:0] LAST_ROW  = ROW_BITS'(ROWS - 1);
  localparam logic [ROW_BITS-1:0] FLUSH_ROW = ROW_BITS'(ROWS);

  // ==========================================================================
  // Pin register
  // ==========================================================================

  logic                pin_row_start;
  logic                pin_row_end;
  logic [ROW_BITS-1:0] pin_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_row_start <= 1'b0;
      pin_row_end   <= 1'b0;
    end else begin
      pin_row_start <= tdc_row_start;
      pin_row_end   <= tdc_row_end;
    end
  end

  always_ff @(posedge clk) begin
    pin_row <= tdc_row;
  end

  // ==========================================================================
  // Open row
  // ==========================================================================

  logic                row_open;
  logic                row_half;
  logic [ROW_BITS-1:0] open_row;
  logic                start_now;
  logic                end_now;

  // A start in the cycle of an end, or while a row is open, is ignored
  assign start_now    = pin_row_start & ~pin_row_end & ~row_open;
  assign end_now      = pin_row_end & row_open;
  assign event_accept = row_open | start_now;
  assign event_half   = row_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      row_half <= 1'b0;
      reclaim  <= 1'b0;
    end else begin
      if (start_now) begin
        row_open <= 1'b1;
      end
      if (end_now) begin
        row_open <= 1'b0;
        row_half <= ~row_half;
      end
      reclaim <= end_now;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      open_row   <= pin_row;
      row_recip0 <= cfg_recip0;
      row_recip1 <= cfg_recip1;
    end
  end

  // The half toggles at the row end, so in the reclaim cycle it already names
  // the half of the row before, which the next row takes over.
  assign reclaim_half = row_half;

  // ==========================================================================
  // Pass scheduling
  // ==========================================================================

  logic [1:0]           half_busy;
  logic                 hold;
  logic                 flush_go;
  logic                 normal_go;

  logic                 pending;
  logic [ROW_BITS-1:0]  pending_row;
  logic                 pending_half;
  logic                 flush_pending;
  logic [NUM_BANKS-1:0] drain_outstanding;

  always_comb begin
    half_busy = 2'b00;
    for (int lane = 0; lane < LANES; lane++) begin
      half_busy = half_busy | lane_busy[lane];
    end
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      half_busy = half_busy | queue_busy[bank] | bank_busy[bank];
    end
  end

  // The busy flags are registered at their source, so they describe the
  // cycle before. The first start check follows the reclaim cycle, two cycles
  // after the row end reached the pin register, when the last events of the
  // row have left the pin register and are counted.
  assign hold      = end_now | reclaim | pass_start;
  assign flush_go  = flush_pending & pass_idle & ~hold;
  assign normal_go = pending & ~flush_pending & pass_idle & ~hold & ~half_busy[pending_half];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start        <= 1'b0;
      pass_flush        <= 1'b0;
      drain_start       <= 1'b0;
      pending           <= 1'b0;
      flush_pending     <= 1'b0;
      drain_outstanding <= '0;
      overrun_pulse     <= 1'b0;
    end else begin
      pass_start    <= flush_go | normal_go;
      pass_flush    <= flush_go;
      drain_start   <= normal_go;
      overrun_pulse <= 1'b0;

      drain_outstanding <= drain_outstanding & ~drain_done;

      // Pass start
      if (normal_go) begin
        pending           <= 1'b0;
        drain_outstanding <= '1;
        if (pending_row == LAST_ROW) begin
          flush_pending <= 1'b1;
        end
      end
      if (flush_go) begin
        flush_pending <= 1'b0;
      end

      // Row end: a pass that never started is dropped, and one still reading
      // loses the rest of its row
      if (reclaim) begin
        overrun_pulse     <= pending | (|(drain_outstanding & ~drain_done));
        pending           <= 1'b1;
        drain_outstanding <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flush_go) begin
      pass_row <= FLUSH_ROW;
    end else if (normal_go) begin
      pass_row <= pending_row;
    end
    if (normal_go) begin
      drain_half <= pending_half;
    end
    if (reclaim) begin
      pending_row  <= open_row;
      pending_half <= ~row_half;
    end
  end

endmodule
