# ----------------------------------------------------------------------------
# sram_keep_dfp100_base.txt : read-data registers that the dfp100 stage leaves
# ----------------------------------------------------------------------------

# Name pattern, then the reason
u_line_buffer.u_sram_row1.read_data* the 42 um between row 1's read edge and the die edge carry the read nets and the north ports' wires; with these registers moved there, one output net was routed 2,082 um round the line buffer and kept a 1.36 ns slew after eight rounds of repair
