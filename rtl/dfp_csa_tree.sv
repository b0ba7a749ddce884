// ----------------------------------------------------------------------------
// dfp_csa_tree.sv : carry-save reduction of rows by 3:2 compressors
// ----------------------------------------------------------------------------

module dfp_csa_tree #(
  parameter int IN_ROWS  = 3,
  parameter int OUT_ROWS = 2,
  parameter int WIDTH    = 24
) (
  input  logic [IN_ROWS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Rows left after a number of compressor levels
  function automatic int rows_after(int levels);
    int count;
    count = IN_ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > OUT_ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [IN_ROWS-1:0][WIDTH-1:0] tree [LEVELS+1];

  assign tree[0] = rows_in;

  // Sums are taken modulo 2^WIDTH, so the carry out of the top bit is dropped
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT  = rows_after(level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = rows_after(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a        = tree[level][3*group];
      assign b        = tree[level][3*group+1];
      assign c        = tree[level][3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                      | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign tree[level+1][2*group]   = a ^ b ^ c;
      assign tree[level+1][2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 3 * GROUPS; row < COUNT; row++) begin : g_pass
      assign tree[level+1][row - GROUPS] = tree[level][row];
    end

    for (genvar row = NEXT; row < IN_ROWS; row++) begin : g_unused
      assign tree[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < OUT_ROWS; row++) begin : g_out
    if (row < IN_ROWS) begin : g_row
      assign rows_out[row] = tree[LEVELS][row];
    end else begin : g_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
