VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100008 40014 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1812 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1812 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_regfile.g_entry\[0\].word\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL + PLACED ( 90000 1080 ) N ;
    - u_regfile._00001_ NAND2x1_ASAP7_75t_SL + PLACED ( 95000 1080 ) N ;
    - stage_valid\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 1350 ) FS ;
    - _00002_ INVx2_ASAP7_75t_SL + PLACED ( 4000 1350 ) FS ;
    - _00003_ BUFx2_ASAP7_75t_R + PLACED ( 6000 1350 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 50004 0 ) N ;
    - bcast_data[0] + NET bcast_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -42 -12 ) ( 42 12 )
        + PLACED ( 100008 20000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 31000 0 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_regfile.g_entry\[0\].word\[0\]$_DFF_P_ CLK ) ( stage_valid\[1\]$_DFF_P_ CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regfile.g_entry\[0\].word\[0\]$_DFF_P_ SI ) ;
    - scan_q ( u_regfile.g_entry\[0\].word\[0\]$_DFF_P_ QN ) ( _00002_ A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( _00003_ Y ) ;
END NETS
END DESIGN
