# Partition layout whose hold fix delay cells take a third of the cell area
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eu_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic AO32x1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - hold_fix HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 1080 ) N ;
    - hold_fix_1 HB2xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3780 1080 ) N ;
    - u_delay HB1xp67_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4320 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 4860 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
