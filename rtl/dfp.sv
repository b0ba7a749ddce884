// ----------------------------------------------------------------------------
// dfp.sv : depth fusion processor top level
// ----------------------------------------------------------------------------

module dfp
  import dfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  tdc_valid,
  input  logic [27:0] tdc_column,
  input  logic [47:0] tdc_time,
  input  logic [3:0]  tdc_period,
  input  logic        tdc_row_start,
  input  logic        tdc_row_end,
  input  logic [6:0]  tdc_row,

  output logic        depth_valid,
  output logic [31:0] depth_data,
  input  logic        depth_ready,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst_n_sync;

  dfp_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (rst_n_sync)
  );

  // One reset stage per unit. A single synchronizer driving every flop gave
  // a reset tree across the whole die that missed recovery at 12.5 ns; each
  // stage sits with its unit, and all release in the same cycle because
  // their input is already synchronous.
  localparam int RESET_UNITS = 11 + 2 * NUM_BANKS;
  localparam int RST_ROW     = 0;
  localparam int RST_LANE    = 1;
  localparam int RST_WINDOW  = 5;
  localparam int RST_LINE    = 6;
  localparam int RST_FUSION  = 7;
  localparam int RST_DEPTH   = 8;
  localparam int RST_OUT     = 9;
  localparam int RST_REGS    = 10;
  localparam int RST_QUEUE   = 11;
  localparam int RST_ACCUM   = 11 + NUM_BANKS;

  logic [RESET_UNITS-1:0] unit_rst_n;

  for (genvar unit = 0; unit < RESET_UNITS; unit++) begin : u_unit_reset
    dfp_reset_sync u_stage (
      .clk         (clk),
      .async_rst_n (rst_n_sync),
      .scan_mode   (scan_mode),
      .sync_rst_n  (unit_rst_n[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [19:0]                cfg_recip0;
  logic [19:0]                cfg_recip1;
  logic [17:0]                cfg_ratio;
  logic [15:0]                cfg_depth_scale;
  logic [2:0]                 cfg_num_cand_m1;
  logic [15:0]                cfg_wrap_tol;
  logic [3:0]                 cfg_conf_shift;
  logic [7:0]                 cfg_conf_min;
  logic [63:0]                cfg_weights;
  logic [NUM_BANKS-1:0][2:0]  drop_count;
  logic                       overrun_pulse;

  logic                       reg_req;
  logic                       reg_write;
  logic [9:0]                 reg_addr;
  logic [31:0]                reg_wdata;
  logic                       reg_ack;
  logic [31:0]                reg_rdata;
  logic                       reg_error;

  dfp_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .presetn       (presetn),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  dfp_regs u_regs (
    .clk             (clk),
    .rst_n           (unit_rst_n[RST_REGS]),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_error       (reg_error),
    .drop_count_inc  (drop_count),
    .overrun_pulse   (overrun_pulse),
    .cfg_recip0      (cfg_recip0),
    .cfg_recip1      (cfg_recip1),
    .cfg_ratio       (cfg_ratio),
    .cfg_depth_scale (cfg_depth_scale),
    .cfg_num_cand_m1 (cfg_num_cand_m1),
    .cfg_wrap_tol    (cfg_wrap_tol),
    .cfg_conf_shift  (cfg_conf_shift),
    .cfg_conf_min    (cfg_conf_min),
    .cfg_weights     (cfg_weights)
  );

  // --------------------------------------------------------------------------
  // Row control
  // --------------------------------------------------------------------------

  logic                        event_accept;
  logic                        event_half;
  logic [19:0]                 row_recip0;
  logic [19:0]                 row_recip1;
  logic [LANES-1:0][1:0]       lane_busy;
  logic [NUM_BANKS-1:0][1:0]   queue_busy;
  logic [NUM_BANKS-1:0][1:0]   bank_busy;
  logic                        reclaim;
  logic                        reclaim_half;
  logic                        drain_start;
  logic                        drain_half;
  logic [NUM_BANKS-1:0]        drain_done;
  logic                        pass_start;
  logic [6:0]                  pass_row;
  logic                        pass_flush;
  logic                        pass_idle;

  dfp_row_ctrl u_row_ctrl (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_ROW]),
    .tdc_row_start (tdc_row_start),
    .tdc_row_end   (tdc_row_end),
    .tdc_row       (tdc_row),
    .cfg_recip0    (cfg_recip0),
    .cfg_recip1    (cfg_recip1),
    .event_accept  (event_accept),
    .event_half    (event_half),
    .row_recip0    (row_recip0),
    .row_recip1    (row_recip1),
    .lane_busy     (lane_busy),
    .queue_busy    (queue_busy),
    .bank_busy     (bank_busy),
    .reclaim       (reclaim),
    .reclaim_half  (reclaim_half),
    .drain_start   (drain_start),
    .drain_half    (drain_half),
    .drain_done    (drain_done),
    .pass_start    (pass_start),
    .pass_row      (pass_row),
    .pass_flush    (pass_flush),
    .pass_idle     (pass_idle),
    .overrun_pulse (overrun_pulse)
  );

  // --------------------------------------------------------------------------
  // Event lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                 ev_valid;
  logic [LANES-1:0][1:0]            ev_bank;
  logic [LANES-1:0][WORD_BITS-1:0]  ev_word;
  logic [LANES-1:0]                 ev_period;
  logic [LANES-1:0]                 ev_half;
  logic [LANES-1:0][7:0]            ev_cos;
  logic [LANES-1:0][7:0]            ev_sin;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    dfp_event_lane u_event_lane (
      .clk          (clk),
      .rst_n        (unit_rst_n[RST_LANE + lane]),
      .tdc_valid    (tdc_valid[lane]),
      .tdc_column   (tdc_column[COLUMN_BITS*lane +: COLUMN_BITS]),
      .tdc_time     (tdc_time[TIME_BITS*lane +: TIME_BITS]),
      .tdc_period   (tdc_period[lane]),
      .event_accept (event_accept),
      .event_half   (event_half),
      .row_recip0   (row_recip0),
      .row_recip1   (row_recip1),
      .ev_valid     (ev_valid[lane]),
      .ev_bank      (ev_bank[lane]),
      .ev_word      (ev_word[lane]),
      .ev_period    (ev_period[lane]),
      .ev_half      (ev_half[lane]),
      .ev_cos       (ev_cos[lane]),
      .ev_sin       (ev_sin[lane]),
      .busy         (lane_busy[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Accumulator banks
  // --------------------------------------------------------------------------

  logic [NUM_BANKS-1:0]        drain_valid;
  logic [NUM_BANKS-1:0]        drain_ready;
  logic [NUM_BANKS-1:0][15:0]  drain_re0;
  logic [NUM_BANKS-1:0][15:0]  drain_im0;
  logic [NUM_BANKS-1:0][15:0]  drain_re1;
  logic [NUM_BANKS-1:0][15:0]  drain_im1;
  logic [NUM_BANKS-1:0]        drain_overflow;
  logic [NUM_BANKS-1:0]        drain_lost;

  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : u_bank
    logic                 issue_valid;
    logic [WORD_BITS-1:0] issue_word;
    logic                 issue_period;
    logic                 issue_half;
    logic [7:0]           issue_cos;
    logic [7:0]           issue_sin;

    dfp_bank_queue #(
      .BANK_INDEX (bank)
    ) u_queue (
      .clk          (clk),
      .rst_n        (unit_rst_n[RST_QUEUE + bank]),
      .lane_valid   (ev_valid),
      .lane_bank    (ev_bank),
      .lane_word    (ev_word),
      .lane_period  (ev_period),
      .lane_half    (ev_half),
      .lane_cos     (ev_cos),
      .lane_sin     (ev_sin),
      .issue_valid  (issue_valid),
      .issue_word   (issue_word),
      .issue_period (issue_period),
      .issue_half   (issue_half),
      .issue_cos    (issue_cos),
      .issue_sin    (issue_sin),
      .drop_count   (drop_count[bank]),
      .busy         (queue_busy[bank])
    );

    dfp_accum_bank #(
      .BANK_INDEX (bank)
    ) u_accum (
      .clk            (clk),
      .rst_n          (unit_rst_n[RST_ACCUM + bank]),
      .issue_valid    (issue_valid),
      .issue_word     (issue_word),
      .issue_period   (issue_period),
      .issue_half     (issue_half),
      .issue_cos      (issue_cos),
      .issue_sin      (issue_sin),
      .busy           (bank_busy[bank]),
      .reclaim        (reclaim),
      .reclaim_half   (reclaim_half),
      .drain_start    (drain_start),
      .drain_half     (drain_half),
      .drain_done     (drain_done[bank]),
      .drain_valid    (drain_valid[bank]),
      .drain_ready    (drain_ready[bank]),
      .drain_re0      (drain_re0[bank]),
      .drain_im0      (drain_im0[bank]),
      .drain_re1      (drain_re1[bank]),
      .drain_im1      (drain_im1[bank]),
      .drain_overflow (drain_overflow[bank]),
      .drain_lost     (drain_lost[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Pixel pipeline
  // --------------------------------------------------------------------------

  logic                  pipe_clk;
  logic                  pipe_run;
  logic                  pipe_enable;
  logic                  pipe_empty;
  logic                  start_pending;
  logic                  front_active;
  logic                  front_hold;
  logic                  pass_load;
  logic [6:0]            load_row;
  logic                  load_flush;
  logic                  centre_held;

  logic                  lb_read_en;
  logic [6:0]            lb_read_column;
  logic                  lb_read_phase;
  logic                  lb_write_en;
  logic [6:0]            lb_write_column;
  logic                  lb_write_phase;
  logic [31:0]           lb_write_word;
  logic                  lb_write_present;
  logic [31:0]           lb_top_word;
  logic                  lb_top_present;
  logic [31:0]           lb_centre_word;
  logic                  lb_centre_present;

  logic                  win_mark;
  logic [6:0]            win_row;
  logic                  win_eor;
  logic [8:0]            win_present;
  logic [8:0][31:0]      dist_sketch;
  logic [8:0][31:0]      sum_sketch;

  logic                  fz_valid;
  logic                  fz_period;
  logic [23:0]           fz_re;
  logic [23:0]           fz_im;
  logic                  fz_present;
  logic [6:0]            fz_row;
  logic                  fz_eor;
  logic [17:0]           hold_ratio;
  logic [15:0]           hold_depth_scale;
  logic [2:0]            hold_num_cand_m1;
  logic [15:0]           hold_wrap_tol;
  logic [3:0]            hold_conf_shift;
  logic [7:0]            hold_conf_min;

  logic                  px_valid;
  logic [15:0]           px_depth;
  logic [7:0]            px_conf;
  logic [6:0]            px_row;
  logic                  px_eor;

  dfp_window u_window (
    .clk            (clk),
    .pipe_clk       (pipe_clk),
    .rst_n          (unit_rst_n[RST_WINDOW]),
    .pass_start     (pass_start),
    .pass_row       (pass_row),
    .pass_flush     (pass_flush),
    .pass_idle      (pass_idle),
    .pipe_run       (pipe_run),
    .pipe_enable    (pipe_enable),
    .pipe_empty     (pipe_empty),
    .start_pending  (start_pending),
    .front_active   (front_active),
    .front_hold     (front_hold),
    .pass_load      (pass_load),
    .load_row       (load_row),
    .load_flush     (load_flush),
    .centre_held    (centre_held),
    .drain_valid    (drain_valid),
    .drain_ready    (drain_ready),
    .drain_re0      (drain_re0),
    .drain_im0      (drain_im0),
    .drain_re1      (drain_re1),
    .drain_im1      (drain_im1),
    .drain_overflow (drain_overflow),
    .drain_lost     (drain_lost),
    .read_en        (lb_read_en),
    .read_column    (lb_read_column),
    .read_phase     (lb_read_phase),
    .write_en       (lb_write_en),
    .write_column   (lb_write_column),
    .write_phase    (lb_write_phase),
    .write_word     (lb_write_word),
    .write_present  (lb_write_present),
    .top_word       (lb_top_word),
    .top_present    (lb_top_present),
    .centre_word    (lb_centre_word),
    .centre_present (lb_centre_present),
    .win_mark       (win_mark),
    .win_row        (win_row),
    .win_eor        (win_eor),
    .win_present    (win_present),
    .dist_sketch    (dist_sketch),
    .sum_sketch     (sum_sketch)
  );

  dfp_line_buffer u_line_buffer (
    .clk            (pipe_clk),
    .rst_n          (unit_rst_n[RST_LINE]),
    .load           (pass_load),
    .load_row       (load_row),
    .load_flush     (load_flush),
    .centre_held    (centre_held),
    .read_en        (lb_read_en),
    .read_column    (lb_read_column),
    .read_phase     (lb_read_phase),
    .write_en       (lb_write_en),
    .write_column   (lb_write_column),
    .write_phase    (lb_write_phase),
    .write_word     (lb_write_word),
    .write_present  (lb_write_present),
    .top_word       (lb_top_word),
    .top_present    (lb_top_present),
    .centre_word    (lb_centre_word),
    .centre_present (lb_centre_present)
  );

  dfp_fusion u_fusion (
    .clk              (pipe_clk),
    .rst_n            (unit_rst_n[RST_FUSION]),
    .pass_load        (pass_load),
    .cfg_weights      (cfg_weights),
    .cfg_ratio        (cfg_ratio),
    .cfg_depth_scale  (cfg_depth_scale),
    .cfg_num_cand_m1  (cfg_num_cand_m1),
    .cfg_wrap_tol     (cfg_wrap_tol),
    .cfg_conf_shift   (cfg_conf_shift),
    .cfg_conf_min     (cfg_conf_min),
    .win_mark         (win_mark),
    .win_row          (win_row),
    .win_eor          (win_eor),
    .win_present      (win_present),
    .dist_sketch      (dist_sketch),
    .sum_sketch       (sum_sketch),
    .fz_valid         (fz_valid),
    .fz_period        (fz_period),
    .fz_re            (fz_re),
    .fz_im            (fz_im),
    .fz_present       (fz_present),
    .fz_row           (fz_row),
    .fz_eor           (fz_eor),
    .hold_ratio       (hold_ratio),
    .hold_depth_scale (hold_depth_scale),
    .hold_num_cand_m1 (hold_num_cand_m1),
    .hold_wrap_tol    (hold_wrap_tol),
    .hold_conf_shift  (hold_conf_shift),
    .hold_conf_min    (hold_conf_min)
  );

  dfp_depth u_depth (
    .clk             (pipe_clk),
    .rst_n           (unit_rst_n[RST_DEPTH]),
    .fz_valid        (fz_valid),
    .fz_period       (fz_period),
    .fz_re           (fz_re),
    .fz_im           (fz_im),
    .fz_present      (fz_present),
    .fz_row          (fz_row),
    .fz_eor          (fz_eor),
    .cfg_ratio       (hold_ratio),
    .cfg_depth_scale (hold_depth_scale),
    .cfg_num_cand_m1 (hold_num_cand_m1),
    .cfg_wrap_tol    (hold_wrap_tol),
    .cfg_conf_shift  (hold_conf_shift),
    .cfg_conf_min    (hold_conf_min),
    .px_valid        (px_valid),
    .px_depth        (px_depth),
    .px_conf         (px_conf),
    .px_row          (px_row),
    .px_eor          (px_eor)
  );

  dfp_depth_out #(
    .DEPTH_LATENCY (DEPTH_LATENCY)
  ) u_depth_out (
    .clk           (clk),
    .rst_n         (unit_rst_n[RST_OUT]),
    .scan_en       (scan_en),
    .pipe_clk      (pipe_clk),
    .pipe_run      (pipe_run),
    .pipe_enable   (pipe_enable),
    .pipe_empty    (pipe_empty),
    .start_pending (start_pending),
    .front_active  (front_active),
    .front_hold    (front_hold),
    .px_valid      (px_valid),
    .px_depth      (px_depth),
    .px_conf       (px_conf),
    .px_row        (px_row),
    .px_eor        (px_eor),
    .depth_valid   (depth_valid),
    .depth_data    (depth_data),
    .depth_ready   (depth_ready)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
