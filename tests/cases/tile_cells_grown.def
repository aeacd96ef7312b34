# small tile: eight scan flops on one chain with two hold buffers in it, cells at 65.6% of the core
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pec_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4160 4160 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1810 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1000 2080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1000 2350 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1000 2620 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1000 2890 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1270 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1540 ) N ;
    - flop3 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1810 ) FS ;
    - flop4 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2080 ) N ;
    - flop5 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2350 ) FS ;
    - flop6 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2620 ) N ;
    - flop7 SDFHx1_ASAP7_75t_R + PLACED ( 1000 2890 ) FS ;
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 2350 1000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2350 1270 ) FS ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -1080 -144 ) ( 1080 144 ) + FIXED ( 2080 3000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -1080 -144 ) ( 1080 144 ) + FIXED ( 2080 2000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -96 ) ( 12 96 ) + FIXED ( 2080 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1500 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2500 42 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) ( flop7 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) ( flop4 SE ) ( flop5 SE ) ( flop6 SE ) ( flop7 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - link0 ( flop0 QN ) ( hold0 A ) + USE SIGNAL ;
    - held0 ( hold0 Y ) ( flop1 SI ) + USE SIGNAL ;
    - link1 ( flop1 QN ) ( hold1 A ) + USE SIGNAL ;
    - held1 ( hold1 Y ) ( flop2 SI ) + USE SIGNAL ;
    - link2 ( flop2 QN ) ( flop3 SI ) + USE SIGNAL ;
    - link3 ( flop3 QN ) ( flop4 SI ) + USE SIGNAL ;
    - link4 ( flop4 QN ) ( flop5 SI ) + USE SIGNAL ;
    - link5 ( flop5 QN ) ( flop6 SI ) + USE SIGNAL ;
    - link6 ( flop6 QN ) ( flop7 SI ) + USE SIGNAL ;
    - scan_out[0] ( flop7 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
