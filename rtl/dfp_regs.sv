// ----------------------------------------------------------------------------
// dfp_regs.sv : register file, counters and handshake response
// ----------------------------------------------------------------------------

module dfp_regs
  import dfp_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Handshake from the APB bridge
  input  logic                        reg_req,
  input  logic [9:0]                  reg_addr,
  input  logic                        reg_write,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,
  output logic                        reg_error,

  // Counter events
  input  logic [NUM_BANKS-1:0][2:0]   drop_count_inc,
  input  logic                        overrun_pulse,

  // Configuration
  output logic [19:0]                 cfg_recip0,
  output logic [19:0]                 cfg_recip1,
  output logic [17:0]                 cfg_ratio,
  output logic [15:0]                 cfg_depth_scale,
  output logic [2:0]                  cfg_num_cand_m1,
  output logic [15:0]                 cfg_wrap_tol,
  output logic [3:0]                  cfg_conf_shift,
  output logic [7:0]                  cfg_conf_min,
  output logic [63:0]                 cfg_weights
);

  // --------------------------------------------------------------------------
  // Handshake response
  // --------------------------------------------------------------------------

  // The request synchronizer resets to 1, so that only a sampled low arms
  // the response. A request raised before or during a main reset is then
  // never executed.
  logic request;
  logic armed;
  logic access;

  dfp_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (reg_req),
    .sync_out (request)
  );

  assign access = armed && request && !reg_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed   <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      if (access) begin
        reg_ack <= 1'b1;
      end else if (!request) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  localparam int DROP_REGS = 4;

  logic write;
  logic hit_id;
  logic hit_recip0;
  logic hit_recip1;
  logic hit_ratio;
  logic hit_depth_scale;
  logic hit_wrap;
  logic hit_conf;
  logic hit_weight_lo;
  logic hit_weight_hi;
  logic hit_overrun;
  logic [DROP_REGS-1:0] hit_drop;
  logic mapped;

  assign write           = access && reg_write;
  assign hit_id          = reg_addr == ADDR_ID[11:2];
  assign hit_recip0      = reg_addr == ADDR_RECIP0[11:2];
  assign hit_recip1      = reg_addr == ADDR_RECIP1[11:2];
  assign hit_ratio       = reg_addr == ADDR_RATIO[11:2];
  assign hit_depth_scale = reg_addr == ADDR_DEPTH_SCALE[11:2];
  assign hit_wrap        = reg_addr == ADDR_WRAP[11:2];
  assign hit_conf        = reg_addr == ADDR_CONF[11:2];
  assign hit_weight_lo   = reg_addr == ADDR_WEIGHT_LO[11:2];
  assign hit_weight_hi   = reg_addr == ADDR_WEIGHT_HI[11:2];
  assign hit_overrun     = reg_addr == ADDR_OVERRUN[11:2];

  for (genvar d = 0; d < DROP_REGS; d++) begin : g_drop_decode
    assign hit_drop[d] = reg_addr == ADDR_DROP_BASE[11:2] + 10'(d);
  end

  assign mapped = hit_id || hit_recip0 || hit_recip1 || hit_ratio
               || hit_depth_scale || hit_wrap || hit_conf || hit_weight_lo
               || hit_weight_hi || hit_overrun || (|hit_drop);

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_recip0      <= 20'h0;
      cfg_recip1      <= 20'h0;
      cfg_ratio       <= 18'h0;
      cfg_depth_scale <= 16'h0;
      cfg_num_cand_m1 <= 3'h0;
      cfg_wrap_tol    <= 16'hFFFF;
      cfg_conf_shift  <= 4'h0;
      cfg_conf_min    <= 8'h0;
      cfg_weights     <= 64'h0000_0000_0000_0008;
    end else if (write) begin
      if (hit_recip0) begin
        cfg_recip0 <= reg_wdata[19:0];
      end
      if (hit_recip1) begin
        cfg_recip1 <= reg_wdata[19:0];
      end
      if (hit_ratio) begin
        cfg_ratio <= reg_wdata[17:0];
      end
      if (hit_depth_scale) begin
        cfg_depth_scale <= reg_wdata[15:0];
      end
      if (hit_wrap) begin
        cfg_num_cand_m1 <= reg_wdata[2:0];
        cfg_wrap_tol    <= reg_wdata[31:16];
      end
      if (hit_conf) begin
        cfg_conf_shift <= reg_wdata[3:0];
        cfg_conf_min   <= reg_wdata[15:8];
      end
      if (hit_weight_lo) begin
        cfg_weights[31:0] <= reg_wdata;
      end
      if (hit_weight_hi) begin
        cfg_weights[63:32] <= reg_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A clear in the cycle of an event leaves that cycle's count
  function automatic logic [15:0] count_next(logic [15:0] value,
                                             logic [2:0]  increment,
                                             logic        clear);
    logic [16:0] sum;
    sum = (clear ? 17'h0 : {1'b0, value}) + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  logic [15:0] drop_count [DROP_REGS];
  logic [15:0] overrun_count;

  for (genvar b = 0; b < DROP_REGS; b++) begin : g_drop
    if (b < NUM_BANKS) begin : g_bank
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          drop_count[b] <= 16'h0;
        end else begin
          drop_count[b] <= count_next(drop_count[b], drop_count_inc[b],
                                      write && hit_drop[b]);
        end
      end
    end else begin : g_absent
      assign drop_count[b] = 16'h0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_count <= 16'h0;
    end else begin
      overrun_count <= count_next(overrun_count, {2'b0, overrun_pulse},
                                  write && hit_overrun);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = 32'h0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_recip0) begin
      read_value = {12'h0, cfg_recip0};
    end
    if (hit_recip1) begin
      read_value = {12'h0, cfg_recip1};
    end
    if (hit_ratio) begin
      read_value = {14'h0, cfg_ratio};
    end
    if (hit_depth_scale) begin
      read_value = {16'h0, cfg_depth_scale};
    end
    if (hit_wrap) begin
      read_value = {cfg_wrap_tol, 13'h0, cfg_num_cand_m1};
    end
    if (hit_conf) begin
      read_value = {16'h0, cfg_conf_min, 4'h0, cfg_conf_shift};
    end
    if (hit_weight_lo) begin
      read_value = cfg_weights[31:0];
    end
    if (hit_weight_hi) begin
      read_value = cfg_weights[63:32];
    end
    for (int d = 0; d < DROP_REGS; d++) begin
      if (hit_drop[d]) begin
        read_value = {16'h0, drop_count[d]};
      end
    end
    if (hit_overrun) begin
      read_value = {16'h0, overrun_count};
    end
  end

  // Held until the next access, read by the bridge after reg_ack
  always_ff @(posedge clk) begin
    if (access) begin
      reg_rdata <= read_value;
      reg_error   <= !mapped;
    end
  end

endmodule
