VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2160 ) ;
COMPONENTS 16 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) N ;
    - u_port.state\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 432 0 ) N ;
    - u_port.state\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 432 270 ) FS ;
    - u_engine.count\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L + PLACED ( 432 540 ) N ;
    - _101_ AO32x1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - _102_ NAND2xp5_ASAP7_75t_R + PLACED ( 864 270 ) FS ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 864 540 ) N ;
    - _104_ BUFx2_ASAP7_75t_SL + PLACED ( 1296 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1296 270 ) FS ;
    - _105_ AO32x1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - _106_ NAND2xp5_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - _tie_lo_ TIELOx1_ASAP7_75t_R + PLACED ( 1728 270 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + PLACED ( 1728 540 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
END COMPONENTS
END DESIGN
