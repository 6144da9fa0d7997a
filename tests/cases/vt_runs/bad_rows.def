VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_runs_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1620 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - inv_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 162 0 ) N ;
    - inv_1 INVx1_ASAP7_75t_R + PLACED ( 216 0 ) N ;
    - inv_2 INVx1_ASAP7_75t_L + PLACED ( 378 0 ) N ;
    - fill_1 FILLER_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - fill_2 DECAPx4_ASAP7_75t_R + PLACED ( 648 0 ) N ;
    - inv_3 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) FS ;
    - fill_3 FILLERxp5_ASAP7_75t_R + PLACED ( 162 270 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 216 270 ) FS ;
    - inv_4 INVx1_ASAP7_75t_R + PLACED ( 324 270 ) FS ;
    - fill_5 DECAPx4_ASAP7_75t_R + PLACED ( 486 270 ) FS ;
END COMPONENTS
END DESIGN
