// ----------------------------------------------------------------------------
// dfp_line_buffer.sv : two previous rows of sketches for the window
// ----------------------------------------------------------------------------

module dfp_line_buffer
  import dfp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Pass start
  input  logic        load,
  input  logic [6:0]  load_row,
  input  logic        load_flush,
  output logic        centre_held,

  // Read stream, column order, period 0 then 1
  input  logic        read_en,
  input  logic [6:0]  read_column,
  input  logic        read_phase,

  // Write of the row being read out
  input  logic        write_en,
  input  logic [6:0]  write_column,
  input  logic        write_phase,
  input  logic [31:0] write_word,
  input  logic        write_present,

  // Rows c-1 and c, two cycles after the read
  output logic [31:0] top_word,
  output logic        top_present,
  output logic [31:0] centre_word,
  output logic        centre_present
);

  localparam logic [6:0] LAST_ROW = 7'(ROWS - 1);

  // ---------------------------------------------------------------------------
  // Row tags and roles
  // ---------------------------------------------------------------------------

  logic [6:0] slot_row   [2];
  logic [1:0] slot_valid;
  logic       last_slot;
  logic       centre_slot;
  logic       top_held;
  logic       centre_match;
  logic       top_match;

  // The slot written by the previous pass holds the centre row. The other
  // slot holds the row above it and takes the row being read out.
  always_comb begin
    if (load_flush) begin
      centre_match = slot_valid[last_slot] && slot_row[last_slot] == LAST_ROW;
      top_match    = slot_valid[!last_slot] && slot_row[!last_slot] == LAST_ROW - 7'd1;
    end else begin
      centre_match = slot_valid[last_slot] && load_row != 7'd0
                     && slot_row[last_slot] == load_row - 7'd1;
      top_match    = slot_valid[!last_slot] && load_row > 7'd1
                     && slot_row[!last_slot] == load_row - 7'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid  <= 2'b00;
      last_slot   <= 1'b0;
      centre_slot <= 1'b0;
      centre_held <= 1'b0;
      top_held    <= 1'b0;
    end else if (load) begin
      centre_slot <= last_slot;
      centre_held <= centre_match;
      top_held    <= top_match;
      if (!load_flush) begin
        slot_valid[!last_slot] <= 1'b1;
        last_slot              <= !last_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load && !load_flush) begin
      slot_row[!last_slot] <= load_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Sketch memories
  // ---------------------------------------------------------------------------

  logic [7:0]  read_addr;
  logic [7:0]  write_addr;
  logic [31:0] slot0_data;
  logic [31:0] slot1_data;

  assign read_addr  = {read_column, read_phase};
  assign write_addr = {write_column, write_phase};

  dfp_sram_256x32 u_sram_row0 (
    .clk        (clk),
    .write_en   (write_en && centre_slot),
    .write_addr (write_addr),
    .write_data (write_word),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (slot0_data)
  );

  dfp_sram_256x32 u_sram_row1 (
    .clk        (clk),
    .write_en   (write_en && !centre_slot),
    .write_addr (write_addr),
    .write_data (write_word),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (slot1_data)
  );

  // ---------------------------------------------------------------------------
  // Pixel flags
  // ---------------------------------------------------------------------------

  // One flag per pixel and slot: the pixel was delivered, neither lost nor
  // overflowed. Lost and overflowed pixels are treated alike everywhere.
  logic [COLUMNS-1:0] pixel_valid [2];
  logic [6:0]         flag_column;
  logic [6:0]         read_column_delay;
  logic               read_phase_delay;
  logic               flag_phase;

  always_ff @(posedge clk) begin
    read_column_delay <= read_column;
    flag_column       <= read_column_delay;
    read_phase_delay  <= read_phase;
    flag_phase        <= read_phase_delay;
  end

  // Flags are read in the cycle the period 0 word leaves the memory. The
  // write of the same pixel lands at the end of that cycle, so the old flag
  // is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel_valid[0] <= '0;
      pixel_valid[1] <= '0;
    end else if (write_en && !write_phase) begin
      pixel_valid[!centre_slot][write_column] <= write_present;
    end
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    top_word    <= centre_slot ? slot0_data : slot1_data;
    centre_word <= centre_slot ? slot1_data : slot0_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_present    <= 1'b0;
      centre_present <= 1'b0;
    end else if (!flag_phase) begin
      top_present    <= top_held && pixel_valid[!centre_slot][flag_column];
      centre_present <= centre_held && pixel_valid[centre_slot][flag_column];
    end
  end

endmodule
