// ----------------------------------------------------------------------------
// dfp_apb_bridge.sv : APB3 slave and request side of the register handshake
// ----------------------------------------------------------------------------

module dfp_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        scan_mode,

  // APB3 slave
  input  logic        apb_psel,
  // A transfer starts on apb_psel alone, in the setup phase or, after a
  // reset, in the access phase
  // verilator lint_off UNUSEDSIGNAL
  input  logic        apb_penable,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        apb_pwrite,
  // Bits 1:0 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] apb_paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Handshake to the register file
  output logic        reg_req,
  output logic [9:0]  reg_addr,
  output logic        reg_write,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // --------------------------------------------------------------------------
  // Resets and synchronizers
  // --------------------------------------------------------------------------

  logic preset_sync_n;

  dfp_reset_sync u_preset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (preset_sync_n)
  );

  // main_alive falls with rst_n and rises two pclk edges after its release.
  // main_ready follows it two edges later on both edges, so the state machine
  // never sees an asynchronous change and the clk side is armed before the
  // first request after a main reset.
  logic main_alive;
  logic main_ready;
  logic ack_seen;

  dfp_sync u_main_alive (
    .clk      (pclk),
    .rst_n    (rst_n),
    .async_in (1'b1),
    .sync_out (main_alive)
  );

  dfp_sync u_main_ready (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (main_alive),
    .sync_out (main_ready)
  );

  // Not cleared by presetn, so that it shows the true acknowledge at release
  dfp_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (1'b1),
    .async_in (reg_ack),
    .sync_out (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // HOLD waits for the previous acknowledge to return to zero
  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   start;

  assign start = (state == IDLE) && apb_psel;

  // main_alive reaches only apb_pslverr, a single flop that the master reads a
  // cycle later: a reset that falls after the decision to finish normally
  // still marks the transfer.
  always_ff @(posedge pclk or negedge preset_sync_n) begin
    if (!preset_sync_n) begin
      state       <= IDLE;
      reg_req     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'h0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE,
        HOLD: begin
          if (apb_psel) begin
            if (!main_ready) begin
              state       <= DONE;
              apb_pready  <= 1'b1;
              apb_pslverr <= 1'b1;
              apb_prdata  <= 32'h0;
            end else if (!ack_seen) begin
              state   <= WAIT;
              reg_req <= 1'b1;
            end else begin
              state <= HOLD;
            end
          end
        end
        WAIT: begin
          if (ack_seen) begin
            state       <= DONE;
            reg_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= reg_error || !main_ready || !main_alive;
            apb_prdata  <= reg_rdata;
          end else if (!main_ready) begin
            state       <= DONE;
            reg_req     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'h0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Held request, stable from before reg_req rises until the next start
  always_ff @(posedge pclk) begin
    if (start) begin
      reg_addr  <= apb_paddr[11:2];
      reg_write <= apb_pwrite;
      reg_wdata <= apb_pwdata;
    end
  end

endmodule
