// ----------------------------------------------------------------------------
// dfp_window.sv : pass sequencing and 3 x 3 sketch window
// ----------------------------------------------------------------------------

module dfp_window
  import dfp_pkg::*;
(
  input  logic                       clk,
  input  logic                       pipe_clk,
  input  logic                       rst_n,

  // Pass control
  input  logic                       pass_start,
  input  logic [6:0]                 pass_row,
  input  logic                       pass_flush,
  output logic                       pass_idle,

  // Pipeline stall control
  input  logic                       pipe_run,
  input  logic                       pipe_enable,
  input  logic                       pipe_empty,
  output logic                       start_pending,
  output logic                       front_active,
  output logic                       front_hold,

  // Pass start to the line buffer and fusion
  output logic                       pass_load,
  output logic [6:0]                 load_row,
  output logic                       load_flush,
  input  logic                       centre_held,

  // Drain streams, bank b carries columns b, b + NUM_BANKS, ...
  input  logic [NUM_BANKS-1:0]       drain_valid,
  output logic [NUM_BANKS-1:0]       drain_ready,
  input  logic [NUM_BANKS-1:0][15:0] drain_re0,
  input  logic [NUM_BANKS-1:0][15:0] drain_im0,
  input  logic [NUM_BANKS-1:0][15:0] drain_re1,
  input  logic [NUM_BANKS-1:0][15:0] drain_im1,
  input  logic [NUM_BANKS-1:0]       drain_overflow,
  input  logic [NUM_BANKS-1:0]       drain_lost,

  // Line buffer
  output logic                       read_en,
  output logic [6:0]                 read_column,
  output logic                       read_phase,
  output logic                       write_en,
  output logic [6:0]                 write_column,
  output logic                       write_phase,
  output logic [31:0]                write_word,
  output logic                       write_present,
  input  logic [31:0]                top_word,
  input  logic                       top_present,
  input  logic [31:0]                centre_word,
  input  logic                       centre_present,

  // Window to fusion, position k = 3 (dr + 1) + (dc + 1)
  output logic                       win_mark,
  output logic [6:0]                 win_row,
  output logic                       win_eor,
  output logic [8:0]                 win_present,
  output logic [8:0][31:0]           dist_sketch,
  output logic [8:0][31:0]           sum_sketch
);

  localparam int         BANK_BITS = (NUM_BANKS > 1) ? $clog2(NUM_BANKS) : 1;
  localparam logic [6:0] LAST_ROW  = 7'(ROWS - 1);
  localparam logic [7:0] END_SLOT  = 8'(COLUMNS);

  // ---------------------------------------------------------------------------
  // Pass command
  // ---------------------------------------------------------------------------

  // The command is caught on the free-running clock, because the pipeline
  // clock may be stopped in the cycle of pass_start.
  logic       start_flush;
  logic [6:0] start_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (pass_start) begin
      start_pending <= 1'b1;
    end else if (pass_load && pipe_enable) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      start_row   <= pass_row;
      start_flush <= pass_flush;
    end
  end

  // A pass starts only on an empty pipeline, so the held constants never
  // change under pixels of the previous pass.
  assign pass_load  = start_pending && !front_active && pipe_empty;
  assign load_row   = start_row;
  assign load_flush = start_flush;
  assign pass_idle  = !start_pending && !front_active;

  // ---------------------------------------------------------------------------
  // Column slots
  // ---------------------------------------------------------------------------

  // Slot k takes column k from its bank, reads column k of both line-buffer
  // rows and emits centre column k - 1. Slot 128 only emits.
  logic [7:0]           column;
  logic                 phase;
  logic [BANK_BITS-1:0] bank_index;
  logic                 flush_pass;
  logic                 need;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      column       <= '0;
      phase        <= 1'b0;
      bank_index   <= '0;
    end else if (pass_load) begin
      front_active <= 1'b1;
      column       <= '0;
      phase        <= 1'b0;
      bank_index   <= '0;
    end else if (front_active) begin
      phase <= !phase;
      if (phase) begin
        column <= column + 8'd1;
        if (bank_index == BANK_BITS'(NUM_BANKS - 1)) begin
          bank_index <= '0;
        end else begin
          bank_index <= bank_index + 1'b1;
        end
        if (column == END_SLOT) begin
          front_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    if (pass_load) begin
      flush_pass <= start_flush;
      win_row    <= start_flush ? LAST_ROW : start_row - 7'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Bank pixel
  // ---------------------------------------------------------------------------

  assign need       = front_active && phase && !column[7] && !flush_pass;
  assign front_hold = need && !drain_valid[bank_index];

  // Ready does not wait for valid: without valid the pipeline holds anyway.
  always_comb begin
    drain_ready = '0;
    drain_ready[bank_index] = need && pipe_run;
  end

  logic [31:0] bottom_p0;
  logic [31:0] bottom_p1;
  logic [6:0]  bottom_column;
  logic        bottom_present;
  logic        bottom_write;

  always_ff @(posedge pipe_clk) begin
    if (front_active && phase) begin
      bottom_p0      <= {drain_im0[bank_index], drain_re0[bank_index]};
      bottom_p1      <= {drain_im1[bank_index], drain_re1[bank_index]};
      bottom_column  <= column[6:0];
      bottom_present <= need && !drain_lost[bank_index] && !drain_overflow[bank_index];
    end
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      bottom_write <= 1'b0;
    end else if (front_active && phase) begin
      bottom_write <= need;
    end
  end

  // ---------------------------------------------------------------------------
  // Line-buffer access
  // ---------------------------------------------------------------------------

  // Column k is read in the slot that takes it from the bank and written two
  // cycles later, so a word is always read before it is replaced.
  assign read_en       = front_active && !column[7];
  assign read_column   = column[6:0];
  assign read_phase    = phase;
  assign write_en      = bottom_write;
  assign write_column  = bottom_column;
  assign write_phase   = phase;
  assign write_word    = phase ? bottom_p1 : bottom_p0;
  assign write_present = bottom_present;

  // ---------------------------------------------------------------------------
  // Window shift lines
  // ---------------------------------------------------------------------------

  // One word a cycle, period 0 then period 1, so position 2j holds column
  // k - j of the period being processed. Position 0 of the upper rows is
  // the line-buffer output register.
  logic [31:0] top_line    [1:8];
  logic [31:0] centre_line [1:8];
  logic [31:0] bottom_line [0:8];
  logic [4:1]  top_flag;
  logic [4:1]  centre_flag;
  logic [4:0]  bottom_flag;

  always_ff @(posedge pipe_clk) begin
    top_line[1]    <= top_word;
    centre_line[1] <= centre_word;
    bottom_line[0] <= write_word;
    for (int i = 2; i <= 8; i++) begin
      top_line[i]    <= top_line[i-1];
      centre_line[i] <= centre_line[i-1];
    end
    for (int i = 1; i <= 8; i++) begin
      bottom_line[i] <= bottom_line[i-1];
    end
  end

  always_ff @(posedge pipe_clk) begin
    top_flag       <= {top_flag[3:1], top_present};
    centre_flag    <= {centre_flag[3:1], centre_present};
    bottom_flag    <= {bottom_flag[3:0], bottom_present};
  end

  // ---------------------------------------------------------------------------
  // Emission marks
  // ---------------------------------------------------------------------------

  logic mark_early;
  logic first_early;
  logic last_early;
  logic first_column;
  logic last_column;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_early <= 1'b0;
      win_mark   <= 1'b0;
    end else begin
      mark_early <= front_active && phase && column != 8'd0 && centre_held;
      win_mark   <= mark_early;
    end
  end

  always_ff @(posedge pipe_clk) begin
    first_early  <= column == 8'd1;
    last_early   <= column == END_SLOT;
    first_column <= first_early;
    last_column  <= last_early;
  end

  assign win_eor = last_column;

  // ---------------------------------------------------------------------------
  // Taps
  // ---------------------------------------------------------------------------

  // Distances use positions 0, 2 and 4. The weighted sum runs four cycles
  // later, when the same words stand at positions 4, 6 and 8.
  assign dist_sketch[0] = top_line[4];
  assign dist_sketch[1] = top_line[2];
  assign dist_sketch[2] = top_word;
  assign dist_sketch[3] = centre_line[4];
  assign dist_sketch[4] = centre_line[2];
  assign dist_sketch[5] = centre_word;
  assign dist_sketch[6] = bottom_line[4];
  assign dist_sketch[7] = bottom_line[2];
  assign dist_sketch[8] = bottom_line[0];

  assign sum_sketch[0] = top_line[8];
  assign sum_sketch[1] = top_line[6];
  assign sum_sketch[2] = top_line[4];
  assign sum_sketch[3] = centre_line[8];
  assign sum_sketch[4] = centre_line[6];
  assign sum_sketch[5] = centre_line[4];
  assign sum_sketch[6] = bottom_line[8];
  assign sum_sketch[7] = bottom_line[6];
  assign sum_sketch[8] = bottom_line[4];

  assign win_present[0] = top_flag[4] && !first_column;
  assign win_present[1] = top_flag[2];
  assign win_present[2] = top_present && !last_column;
  assign win_present[3] = centre_flag[4] && !first_column;
  assign win_present[4] = centre_flag[2];
  assign win_present[5] = centre_present && !last_column;
  assign win_present[6] = bottom_flag[4] && !first_column;
  assign win_present[7] = bottom_flag[2];
  assign win_present[8] = bottom_flag[0] && !last_column;

endmodule
