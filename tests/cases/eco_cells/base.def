VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
    - u_b NAND2xp5_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - u_c\[3\] DFFHQNx1_ASAP7_75t_L + PLACED ( 1620 1350 ) FS ;
    - u_d BUFx2_ASAP7_75t_SL + PLACED ( 2700 1350 ) FS ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - tie_0 TIELOx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
END DESIGN
