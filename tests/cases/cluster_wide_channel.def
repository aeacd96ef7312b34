# small cluster: the blocks of the planned floorplan with columns 2 and 3 moved
# 1.5 um east, so the channel between columns 1 and 2 is 9.348 um wide
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 373020 204120 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 20 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_tile_r0c0 pec_tile + FIXED ( 28032 50880 ) N ;
    - u_tile_r0c1 pec_tile + FIXED ( 115584 50880 ) N ;
    - u_tile_r0c2 pec_tile + FIXED ( 204636 50880 ) N ;
    - u_tile_r0c3 pec_tile + FIXED ( 292188 50880 ) N ;
    - u_tile_r1c0 pec_tile + FIXED ( 28032 130752 ) N ;
    - u_tile_r1c1 pec_tile + FIXED ( 115584 130752 ) N ;
    - u_tile_r1c2 pec_tile + FIXED ( 204636 130752 ) N ;
    - u_tile_r1c3 pec_tile + FIXED ( 292188 130752 ) N ;
    - u_rowctl0.u_ksram.u_macro fakeram_256x128 + FIXED ( 1152 33792 ) FN ;
    - u_rowctl1.u_ksram.u_macro fakeram_256x128 + FIXED ( 1152 119040 ) FN ;
    - u_colctl0.u_colmem.u_macro fakeram_256x64 + FIXED ( 28032 1152 ) FN ;
    - u_colctl1.u_colmem.u_macro fakeram_256x64 + FIXED ( 115584 1152 ) FN ;
    - u_colctl2.u_colmem.u_macro fakeram_256x64 + FIXED ( 267612 1152 ) N ;
    - u_colctl3.u_colmem.u_macro fakeram_256x64 + FIXED ( 355164 1152 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 100000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M9 ( -800 -800 ) ( 800 800 ) + FIXED ( 110800 100000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 186510 96 ) N ;
    - net_in_valid + NET net_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + PLACED ( 150000 96 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -96 -12 ) ( 96 12 ) + PLACED ( 96 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -32 -96 ) ( 32 96 ) + PLACED ( 40000 204024 ) N ;
END PINS
END DESIGN
