// ----------------------------------------------------------------------------
// dfp_accum_bank.sv : accumulator bank with read-modify-write forwarding
// ----------------------------------------------------------------------------

module dfp_accum_bank
  import dfp_pkg::*;
#(
  parameter int BANK_INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Issued event
  input  logic                 issue_valid,
  input  logic [WORD_BITS-1:0] issue_word,
  input  logic                 issue_period,
  input  logic                 issue_half,
  input  logic [7:0]           issue_cos,
  input  logic [7:0]           issue_sin,
  output logic [1:0]           busy,

  // Row control
  input  logic                 reclaim,
  input  logic                 reclaim_half,
  input  logic                 drain_start,
  input  logic                 drain_half,
  output logic                 drain_done,

  // Drain stream
  output logic                 drain_valid,
  input  logic                 drain_ready,
  output logic [15:0]          drain_re0,
  output logic [15:0]          drain_im0,
  output logic [15:0]          drain_re1,
  output logic [15:0]          drain_im1,
  output logic                 drain_overflow,
  output logic                 drain_lost
);

  localparam int WORDS        = (COLUMNS - BANK_INDEX + NUM_BANKS - 1) / NUM_BANKS;
  localparam int INDEX_BITS   = $clog2(WORDS);
  localparam int FIFO_DEPTH   = 4;
  localparam int POINTER_BITS = $clog2(FIFO_DEPTH);

  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  // Signed 16-bit sum clamped to -32768 and 32767, with the clamp flag on top
  function automatic logic [16:0] saturate_add(input logic [15:0] base, input logic [15:0] delta);
    logic [16:0] total;
    total = {base[15], base} + {delta[15], delta};
    if (total[16] != total[15]) begin
      return {1'b1, total[16], {15{~total[16]}}};
    end
    return {1'b0, total[15:0]};
  endfunction

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  // SRAM 0 holds the main words of period 0 and the spill words of period 1,
  // SRAM 1 the reverse. Address bit 7 is the row half, bit 6 selects the
  // spill word and bits 5:0 are the word.
  logic        sram0_write_en;
  logic        sram1_write_en;
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic        sram0_read_en;
  logic        sram1_read_en;
  logic [7:0]  sram0_read_addr;
  logic [7:0]  sram1_read_addr;
  logic [31:0] sram0_read_data;
  logic [31:0] sram1_read_data;

  dfp_sram_256x32 u_sram_period0 (
    .clk        (clk),
    .write_en   (sram0_write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (sram0_read_en),
    .read_addr  (sram0_read_addr),
    .read_data  (sram0_read_data)
  );

  dfp_sram_256x32 u_sram_period1 (
    .clk        (clk),
    .write_en   (sram1_write_en),
    .write_addr (write_addr),
    .write_data (write_data),
    .read_en    (sram1_read_en),
    .read_addr  (sram1_read_addr),
    .read_data  (sram1_read_data)
  );

  // ==========================================================================
  // Word flags
  // ==========================================================================

  // One valid flag for each SRAM, half, kind (main, spill) and word, and one
  // sticky overflow flag for each half and pixel
  logic [1:0][1:0][1:0][WORDS-1:0] part_valid;
  logic [1:0][WORDS-1:0]           pixel_overflow;

  // ==========================================================================
  // Drain token (read address for the next edge)
  // ==========================================================================

  logic        token_valid;
  logic        token_read;
  logic        token_sram;
  logic [7:0]  token_addr;
  logic        token_period;
  logic        token_first;
  logic        token_last;
  logic        token_lost;
  logic        token_overflow;

  // ==========================================================================
  // Lookup stage: target word and forward match
  // ==========================================================================

  logic        redirect;
  logic        lookup_sram;
  logic [7:0]  lookup_addr;
  logic        hit_read;
  logic        hit_add;
  logic        lookup_read;

  logic        read_valid;
  logic        read_sram;
  logic [7:0]  read_addr;
  logic [7:0]  read_cos;
  logic [7:0]  read_sin;
  logic        read_forward1;
  logic        read_forward2;
  logic        read_from_sram;

  logic        add_valid;
  logic        add_sram;
  logic [7:0]  add_addr;
  logic [7:0]  add_cos;
  logic [7:0]  add_sin;
  logic        add_use_forward1;
  logic        add_use_forward2;
  logic        add_use_sram0;
  logic        add_use_sram1;

  // An event whose SRAM the drain reads at the next edge is summed into its
  // spill word in the other SRAM instead, so it never waits.
  assign redirect    = token_read & (token_sram == issue_period);
  assign lookup_sram = issue_period ^ redirect;
  assign lookup_addr = {issue_half, redirect, issue_word};

  // The two events ahead write after this read, so their sums are forwarded
  assign hit_read    = read_valid & (read_sram == lookup_sram) & (read_addr == lookup_addr);
  assign hit_add     = add_valid & (add_sram == lookup_sram) & (add_addr == lookup_addr);
  assign lookup_read = issue_valid & ~hit_read & ~hit_add;

  // Read ports, drain first
  assign sram0_read_en   = (token_read & ~token_sram) | (lookup_read & ~lookup_sram);
  assign sram1_read_en   = (token_read & token_sram) | (lookup_read & lookup_sram);
  assign sram0_read_addr = (token_read & ~token_sram) ? token_addr : lookup_addr;
  assign sram1_read_addr = (token_read & token_sram) ? token_addr : lookup_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_sram      <= lookup_sram;
    read_addr      <= lookup_addr;
    read_cos       <= issue_cos;
    read_sin       <= issue_sin;
    read_forward1  <= hit_read;
    read_forward2  <= hit_add & ~hit_read;
    read_from_sram <= lookup_read;
  end

  // ==========================================================================
  // Read stage: valid flag of the target word
  // ==========================================================================

  logic [INDEX_BITS-1:0] read_index;
  logic                  read_word_valid;

  // Flags set by the two events ahead are not seen here, which is harmless
  // because those events are forwarded.
  assign read_index      = read_addr[INDEX_BITS-1:0];
  assign read_word_valid = part_valid[read_sram][read_addr[7]][read_addr[6]][read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_sram         <= read_sram;
    add_addr         <= read_addr;
    add_cos          <= read_cos;
    add_sin          <= read_sin;
    add_use_forward1 <= read_forward1;
    add_use_forward2 <= read_forward2;
    add_use_sram0    <= read_from_sram & read_word_valid & ~read_sram;
    add_use_sram1    <= read_from_sram & read_word_valid & read_sram;
  end

  // ==========================================================================
  // Add stage: select, saturating add, write
  // ==========================================================================

  // Single-cycle loop from the forward registers back to themselves. The
  // selects are one-hot and registered, so the operand is one AND-OR level
  // ahead of the adders.
  logic [31:0] forward1_data;
  logic [31:0] forward2_data;
  logic [31:0] add_operand;
  logic [16:0] add_re;
  logic [16:0] add_im;
  logic [INDEX_BITS-1:0] add_index;

  assign add_operand = ({32{add_use_forward1}} & forward1_data)
                     | ({32{add_use_forward2}} & forward2_data)
                     | ({32{add_use_sram0}} & sram0_read_data)
                     | ({32{add_use_sram1}} & sram1_read_data);

  assign add_re    = saturate_add(add_operand[15:0], {{8{add_cos[7]}}, add_cos});
  assign add_im    = saturate_add(add_operand[31:16], {{8{add_sin[7]}}, add_sin});
  assign add_index = add_addr[INDEX_BITS-1:0];

  assign write_data     = {add_im[15:0], add_re[15:0]};
  assign write_addr     = add_addr;
  assign sram0_write_en = add_valid & ~add_sram;
  assign sram1_write_en = add_valid & add_sram;

  always_ff @(posedge clk) begin
    forward1_data <= write_data;
    forward2_data <= forward1_data;
  end

  // ==========================================================================
  // Flag update
  // ==========================================================================

  // The reclaimed half is never written in the same cycle, because its last
  // events were written before its drain started and the next row's events
  // arrive several cycles after the reclaim.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid     <= '0;
      pixel_overflow <= '0;
    end else begin
      if (add_valid) begin
        part_valid[add_sram][add_addr[7]][add_addr[6]][add_index] <= 1'b1;
        if (add_re[16] | add_im[16]) begin
          pixel_overflow[add_addr[7]][add_index] <= 1'b1;
        end
      end
      if (reclaim) begin
        part_valid[0][reclaim_half] <= '0;
        part_valid[1][reclaim_half] <= '0;
        pixel_overflow[reclaim_half] <= '0;
      end
    end
  end

  // ==========================================================================
  // Busy flags per row half
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 2'b00;
    end else begin
      busy[0] <= (read_valid & ~read_addr[7]) | (add_valid & ~add_addr[7]);
      busy[1] <= (read_valid & read_addr[7]) | (add_valid & add_addr[7]);
    end
  end

  // ==========================================================================
  // Drain sequencer
  // ==========================================================================

  // Each word has up to four parts, read one a cycle and skipped when not
  // valid: bit 0 main period 0 (SRAM 0), bit 1 spill period 0 (SRAM 1),
  // bit 2 main period 1 (SRAM 1), bit 3 spill period 1 (SRAM 0).
  logic                    drain_active;
  logic                    drain_lost_mode;
  logic                    drain_row_half;
  logic [WORD_BITS-1:0]    drain_word;
  logic [INDEX_BITS-1:0]   drain_index;
  logic [3:0]              parts_done;
  logic [3:0]              parts_valid;
  logic [3:0]              parts_left;
  logic [3:0]              part_pick;
  logic                    word_first;
  logic                    word_last;
  logic                    reclaim_hit;
  logic                    token_emit;
  logic [POINTER_BITS:0]   fifo_reserved;
  logic                    fifo_pop;

  assign drain_index = drain_word[INDEX_BITS-1:0];
  assign parts_valid = {part_valid[0][drain_row_half][1][drain_index],
                        part_valid[1][drain_row_half][0][drain_index],
                        part_valid[1][drain_row_half][1][drain_index],
                        part_valid[0][drain_row_half][0][drain_index]};

  assign parts_left  = drain_lost_mode ? 4'b0000 : parts_valid & ~parts_done;
  assign part_pick   = parts_left & (~parts_left + 4'b0001);
  assign word_first  = (parts_done == 4'b0000);
  assign word_last   = ((parts_left & ~part_pick) == 4'b0000);
  assign reclaim_hit = reclaim & (reclaim_half == drain_row_half);

  // A word takes a FIFO place from its first token until it is popped. The
  // reclaim cycle emits nothing, so that a word counts as read exactly when
  // its last token left before the row control saw the row end.
  assign token_emit  = drain_active
                     & ~reclaim_hit
                     & (~word_first | (fifo_reserved != (POINTER_BITS + 1)'(FIFO_DEPTH)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active    <= 1'b0;
      drain_lost_mode <= 1'b0;
      drain_word      <= '0;
      parts_done      <= 4'b0000;
      drain_done      <= 1'b0;
      token_valid     <= 1'b0;
      token_read      <= 1'b0;
    end else begin
      drain_done  <= token_emit & word_last & (drain_word == LAST_WORD) & ~drain_lost_mode;
      token_valid <= token_emit;
      token_read  <= token_emit & (|part_pick);

      if (drain_start) begin
        drain_active    <= 1'b1;
        drain_lost_mode <= 1'b0;
        drain_word      <= '0;
        parts_done      <= 4'b0000;
      end else begin
        if (reclaim_hit & drain_active) begin
          drain_lost_mode <= 1'b1;
        end
        if (token_emit & word_last) begin
          parts_done <= 4'b0000;
          drain_word <= drain_word + 1'b1;
          if (drain_word == LAST_WORD) begin
            drain_active <= 1'b0;
          end
        end else if (token_emit) begin
          parts_done <= parts_done | part_pick;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_row_half <= drain_half;
    end
    token_sram     <= part_pick[1] | part_pick[2];
    token_addr     <= {drain_row_half, part_pick[1] | part_pick[3], drain_word};
    token_period   <= part_pick[2] | part_pick[3];
    token_first    <= word_first;
    token_last     <= word_last;
    token_lost     <= drain_lost_mode;
    token_overflow <= pixel_overflow[drain_row_half][drain_index];
  end

  // ==========================================================================
  // Drain fetch and collect
  // ==========================================================================

  logic        fetch_valid;
  logic        fetch_read;
  logic        fetch_sram;
  logic        fetch_period;
  logic        fetch_first;
  logic        fetch_last;
  logic        fetch_lost;
  logic        fetch_overflow;

  logic        collect_valid;
  logic        collect_use_sram0;
  logic        collect_use_sram1;
  logic        collect_use_sum0;
  logic        collect_use_sum1;
  logic        collect_period;
  logic        collect_first;
  logic        collect_last;
  logic        collect_lost;
  logic        collect_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      fetch_valid   <= token_valid;
      collect_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    fetch_read       <= token_read;
    fetch_sram       <= token_sram;
    fetch_period     <= token_period;
    fetch_first      <= token_first;
    fetch_last       <= token_last;
    fetch_lost       <= token_lost;
    fetch_overflow   <= token_overflow;
    collect_use_sram0 <= fetch_read & ~fetch_sram;
    collect_use_sram1 <= fetch_read & fetch_sram;
    collect_use_sum0  <= ~fetch_first & ~fetch_period;
    collect_use_sum1  <= ~fetch_first & fetch_period;
    collect_period    <= fetch_period;
    collect_first     <= fetch_first;
    collect_last      <= fetch_last;
    collect_lost      <= fetch_lost;
    collect_overflow  <= fetch_overflow;
  end

  // ==========================================================================
  // Main and spill merge
  // ==========================================================================

  logic [31:0] collect_data;
  logic [31:0] merge_base;
  logic [16:0] merge_re;
  logic [16:0] merge_im;

  logic [31:0] sum0;
  logic [31:0] sum1;
  logic        sum_overflow;
  logic        sum_lost;
  logic        push_pending;

  // One-hot selects registered a stage early, as in the event add
  assign collect_data = ({32{collect_use_sram0}} & sram0_read_data)
                      | ({32{collect_use_sram1}} & sram1_read_data);
  assign merge_base   = ({32{collect_use_sum0}} & sum0)
                      | ({32{collect_use_sum1}} & sum1);
  assign merge_re     = saturate_add(merge_base[15:0], collect_data[15:0]);
  assign merge_im     = saturate_add(merge_base[31:16], collect_data[31:16]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= collect_valid & collect_last;
    end
  end

  always_ff @(posedge clk) begin
    if (collect_valid) begin
      if (collect_period) begin
        sum1 <= {merge_im[15:0], merge_re[15:0]};
      end else begin
        sum0 <= {merge_im[15:0], merge_re[15:0]};
      end
      if (collect_first & collect_period) begin
        sum0 <= 32'd0;
      end
      if (collect_first & ~collect_period) begin
        sum1 <= 32'd0;
      end
      sum_overflow <= (sum_overflow & ~collect_first) | merge_re[16] | merge_im[16] | collect_overflow;
      sum_lost     <= (sum_lost & ~collect_first) | collect_lost;
    end
  end

  // ==========================================================================
  // Drain FIFO
  // ==========================================================================

  typedef struct packed {
    logic [15:0] re0;
    logic [15:0] im0;
    logic [15:0] re1;
    logic [15:0] im1;
    logic        overflow;
    logic        lost;
  } pixel_t;

  pixel_t [FIFO_DEPTH-1:0]  fifo_entry;
  logic   [POINTER_BITS-1:0] fifo_write_pointer;
  logic   [POINTER_BITS-1:0] fifo_read_pointer;
  logic   [POINTER_BITS:0]   fifo_count;

  assign drain_valid    = (fifo_count != '0);
  assign fifo_pop       = drain_valid & drain_ready;
  assign drain_re0      = fifo_entry[fifo_read_pointer].re0;
  assign drain_im0      = fifo_entry[fifo_read_pointer].im0;
  assign drain_re1      = fifo_entry[fifo_read_pointer].re1;
  assign drain_im1      = fifo_entry[fifo_read_pointer].im1;
  assign drain_overflow = fifo_entry[fifo_read_pointer].overflow;
  assign drain_lost     = fifo_entry[fifo_read_pointer].lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      fifo_reserved      <= '0;
    end else begin
      if (push_pending) begin
        fifo_write_pointer <= fifo_write_pointer + 1'b1;
      end
      if (fifo_pop) begin
        fifo_read_pointer <= fifo_read_pointer + 1'b1;
      end
      fifo_count    <= fifo_count + (POINTER_BITS + 1)'(push_pending) - (POINTER_BITS + 1)'(fifo_pop);
      fifo_reserved <= fifo_reserved + (POINTER_BITS + 1)'(token_emit & word_first) - (POINTER_BITS + 1)'(fifo_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push_pending) begin
      fifo_entry[fifo_write_pointer] <= '{
        re0:      sum0[15:0],
        im0:      sum0[31:16],
        re1:      sum1[15:0],
        im1:      sum1[31:16],
        overflow: sum_overflow,
        lost:     sum_lost
      };
    end
  end

endmodule
