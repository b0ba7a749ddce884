// ----------------------------------------------------------------------------
// dfp_sram_256x32.sv : 256x32 SRAM, one write and one read port
// ----------------------------------------------------------------------------

module dfp_sram_256x32 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [31:0] write_data,
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [31:0] read_data
);

  logic [31:0] port0_data;
  logic [31:0] port1_data;

  // Port 0 writes and port 1 reads. The macro registers both addresses at the
  // rising edge and returns read data after the falling edge, so the data is
  // registered here at the next rising edge. A read in the same edge as a
  // write to the same word returns the old word.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_en),
    .web0   (~write_en),
    .wmask0 (4'b1111),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (port0_data),
    .clk1   (clk),
    .csb1   (~read_en),
    .addr1  (read_addr),
    .dout1  (port1_data)
  );

  always_ff @(posedge clk) begin
    read_data <= port1_data;
  end

endmodule
