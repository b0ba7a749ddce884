# floorplan_bad.def : planted floorplan faults for check_floorplan.py
# Faults: bank 1 period-0 SRAM upright (R0), line buffer 1 only 30 um above
# row B, apb_psel on the north edge, tdc_valid[0] west of the TDC span.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dfp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2620160 1651040 ) ;
ROW ROW_0 unithd 10120 10880 N DO 5652 BY 1 STEP 460 0 ;
ROW ROW_598 unithd 10120 1637440 FS DO 5652 BY 1 STEP 460 0 ;
COMPONENTS 10 ;
    - u_bank\[0\].u_accum.u_sram_period0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 102977 160880 ) FS ;
    - u_bank\[0\].u_accum.u_sram_period1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 102977 698380 ) N ;
    - u_bank\[1\].u_accum.u_sram_period0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 752977 160880 ) N ;
    - u_bank\[1\].u_accum.u_sram_period1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 752977 698380 ) N ;
    - u_bank\[2\].u_accum.u_sram_period0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1402977 160880 ) FS ;
    - u_bank\[2\].u_accum.u_sram_period1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1402977 698380 ) N ;
    - u_bank\[3\].u_accum.u_sram_period0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2052977 160880 ) FS ;
    - u_bank\[3\].u_accum.u_sram_period1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2052977 698380 ) N ;
    - u_line_buffer.u_sram_row0.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 790300 1155880 ) N ;
    - u_line_buffer.u_sram_row1.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1350080 1125880 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met5 ( -800 -800 ) ( 800 800 ) + FIXED ( 800 200000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met4 ( -140 -500 ) ( 140 500 ) + PLACED ( 24000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 0 24000 ) N ;
    - tdc_valid[0] + NET tdc_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 200000 0 ) N ;
    - tdc_valid[1] + NET tdc_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 900000 0 ) N ;
    - depth_valid + NET depth_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 1700000 1651040 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 -500 ) ( 140 500 ) + PLACED ( 400000 1651040 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 0 1200000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 -500 ) ( 140 500 ) + PLACED ( 0 300000 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
