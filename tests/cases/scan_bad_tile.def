VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 10 ;
    - u_a.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_a.second$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_a.slow$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - u_a.plain$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - u_a.spare$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_b.u_sync.meta\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - u_b.inverted$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - chain_buffer BUFx2_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
    - enable_inverter INVx1_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET chain_0_end + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET chain_1_end + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clock_gate CLK ) ( u_a.plain$_DFF_P_ CLK ) ( u_a.spare$_DFF_P_ CLK ) ( u_b.u_sync.meta\[0\]$_DFF_P_ CLK ) ( u_b.inverted$_DFF_P_ CLK ) + USE SIGNAL ;
    - gated_clk ( clock_gate GCLK ) ( u_a.first$_DFF_P_ CLK ) ( u_a.second$_DFF_P_ CLK ) + USE SIGNAL ;
    - pclk ( PIN pclk ) ( u_a.slow$_DFF_P_ CLK ) + USE SIGNAL ;
    - d ( PIN d ) ( clock_gate ENA ) ( u_a.first$_DFF_P_ D ) ( u_a.second$_DFF_P_ D ) ( u_a.slow$_DFF_P_ D ) ( u_a.plain$_DFF_P_ D ) ( u_a.spare$_DFF_P_ D ) ( u_b.u_sync.meta\[0\]$_DFF_P_ D ) ( u_b.inverted$_DFF_P_ D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clock_gate SE ) ( enable_inverter A ) ( u_a.first$_DFF_P_ SE ) ( u_a.second$_DFF_P_ SE ) ( u_a.slow$_DFF_P_ SE ) ( u_a.spare$_DFF_P_ SE ) ( u_b.u_sync.meta\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_en_inverted ( enable_inverter Y ) ( u_b.inverted$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_a.first$_DFF_P_ SI ) + USE SIGNAL ;
    - first_q ( u_a.first$_DFF_P_ QN ) ( chain_buffer A ) + USE SIGNAL ;
    - buffered_q ( chain_buffer Y ) ( u_a.second$_DFF_P_ SI ) + USE SIGNAL ;
    - second_q ( u_a.second$_DFF_P_ QN ) ( u_a.slow$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_0_end ( PIN scan_out[0] ) ( u_a.slow$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_b.inverted$_DFF_P_ SI ) + USE SIGNAL ;
    - inverted_q ( u_b.inverted$_DFF_P_ QN ) ( u_b.u_sync.meta\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_1_end ( PIN scan_out[1] ) ( u_b.u_sync.meta\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
