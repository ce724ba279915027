VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN p2pc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    flop_3 SDFHx1_ASAP7_75t_R PLACED 4050 0 N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 4050 270 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - fill_0 DECAPx10_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - fill_1 DECAPx10_ASAP7_75t_R + PLACED ( 1188 810 ) N ;
END COMPONENTS
END DESIGN
