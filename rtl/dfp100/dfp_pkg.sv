// ----------------------------------------------------------------------------
// dfp_pkg.sv : sizes and register map of the 100 MHz grade dfp100
// ----------------------------------------------------------------------------

`ifndef DFP_NUM_BANKS
`define DFP_NUM_BANKS 2
`endif

package dfp_pkg;

  // Sensor geometry
  localparam int LANES       = 4;
  localparam int COLUMNS     = 128;
  localparam int ROWS        = 96;
  localparam int COLUMN_BITS = 7;
  localparam int ROW_BITS    = 7;
  localparam int TIME_BITS   = 12;

  // Accumulator banks
  localparam int NUM_BANKS   = `DFP_NUM_BANKS;
  localparam int BANK_WORDS  = (COLUMNS + NUM_BANKS - 1) / NUM_BANKS;
  localparam int WORD_BITS   = 6;
  localparam int QUEUE_DEPTH = 4;
  localparam int SPILL_BASE  = 64;

  // Depth stage, from its period-1 beat to its result
  localparam int DEPTH_LATENCY = 14;

  // Register offsets (byte addresses)
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_RECIP0      = 12'h008;
  localparam logic [11:0] ADDR_RECIP1      = 12'h00C;
  localparam logic [11:0] ADDR_RATIO       = 12'h010;
  localparam logic [11:0] ADDR_DEPTH_SCALE = 12'h014;
  localparam logic [11:0] ADDR_WRAP        = 12'h018;
  localparam logic [11:0] ADDR_CONF        = 12'h01C;
  localparam logic [11:0] ADDR_WEIGHT_LO   = 12'h020;
  localparam logic [11:0] ADDR_WEIGHT_HI   = 12'h024;
  localparam logic [11:0] ADDR_DROP_BASE   = 12'h030;
  localparam logic [11:0] ADDR_OVERRUN     = 12'h040;

  localparam logic [31:0] ID_VALUE         = 32'h0DF0_0002;

endpackage
