# floorplan_bad.def
# A floorplan that scripts/check_floorplan.py must reject
#
# Faults: utilization far under 46%, two banks 40 um apart, the counter
# turned R270, a context SRAM 10 um from the west edge, SRAM top edges off
# the 6.9 um grid, no soft blockage at any channel mouth, sw_in_valid on the
# east edge, can_in_valid in the east half of the south edge, most port
# groups missing, chain 0 mixing core_clk and hclk, chains 1 to 9 absent and
# one flop left without scan.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sukhona_zgw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2949440 1967760 ) ;

ROW ROW_0 unithd 14720 10880 N DO 6348 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 14720 1952960 FS DO 6348 BY 1 STEP 460 0 ;

COMPONENTS 13 ;
  - u_buf_bank0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 774720 540880 ) FS ;
  - u_buf_bank1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1497820 540880 ) FS ;
  - u_buf_bank2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 774720 1037420 ) N ;
  - u_buf_bank3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1517820 1037420 ) N ;
  - u_ctx_crc.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 24720 1110880 ) S ;
  - u_ctx_state.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 54720 460880 ) FN ;
  - u_desc_ring.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 774720 1513960 ) FS ;
  - u_route_table.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1721140 1513960 ) FS ;
  - u_counter.u_sram sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2454720 1460880 ) E ;
  - first sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1000040 10880 ) N ;
  - second sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1010160 10880 ) N ;
  - third sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 1020280 10880 ) N ;
  - plain sky130_fd_sc_hd__dfrtp_1 + PLACED ( 1030400 10880 ) N ;
END COMPONENTS

PINS 6 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1474720 0 ) N ;
  - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 0 ) + PLACED ( 1474720 1967760 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 0 ) + PLACED ( 400020 1967760 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER met2 ( -140 -1000 ) ( 140 0 ) + PLACED ( 410140 1967760 ) N ;
  - sw_in_valid + NET sw_in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER met3 ( 0 -150 ) ( 1000 150 ) + PLACED ( 2948440 980000 ) N ;
  - can_in_valid + NET can_in_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 2200040 0 ) N ;
END PINS

NETS 8 ;
  - core_clk ( PIN core_clk ) ( first CLK ) ( second CLK ) ( plain CLK ) ;
  - hclk ( PIN hclk ) ( third CLK ) ;
  - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) ;
  - chain_1 ( first Q ) ( second SCD ) ;
  - chain_2 ( second Q ) ( third SCD ) ;
  - scan_out[0] ( PIN scan_out[0] ) ( third Q ) ;
  - sw_in_valid ( PIN sw_in_valid ) ( first D ) ( second D ) ( third D ) ( plain D ) ;
  - can_in_valid ( PIN can_in_valid ) ;
END NETS

END DESIGN
