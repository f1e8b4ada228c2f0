VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20088 13500 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 333 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 333 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_regfile._00001_ NAND2x1_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_regfile._00002_ NOR2x1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - _00003_ INVx2_ASAP7_75t_SL + PLACED ( 4000 1080 ) N ;
    - _00004_ BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - _00005_ INVx1_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - _00006_ AND2x2_ASAP7_75t_L + PLACED ( 7000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 1080 1080 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 8000 1080 ) N ;
    - DECAP_1 DECAPx4_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10000 1080 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10108 1080 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10216 1080 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10324 1080 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 10432 1080 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2000 1350 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2108 1350 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2216 1350 ) FS ;
    - FILLER_8 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2324 1350 ) FS ;
    - FILLER_9 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2378 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + PLACED ( 10044 0 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 20088 6750 ) W ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 19008 1080 )
      NEW M5 120 + SHAPE STRIPE ( 3000 1080 ) ( 3000 12420 ) ;
END SPECIALNETS
NETS 2 ;
    - n1 ( u_regfile._00001_ Y ) ( _00004_ A )
      + ROUTED M2 ( 2100 1200 ) ( 5100 * )
      NEW M3 ( 5100 1200 ) ( * 1500 ) ;
    - res_valid ( PIN res_valid ) ( _00004_ Y )
      + ROUTED M2 ( 5200 1200 ) ( 6000 * )
      NEW M6 ( 6000 1200 ) ( 20088 * ) ;
END NETS
END DESIGN
