VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_slvt_majority ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 540 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
- u_tap TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- u_lvt INVx1_ASAP7_75t_L + PLACED ( 432 0 ) N ;
- u_slvt_0 INVx1_ASAP7_75t_SL + PLACED ( 864 0 ) N ;
- u_slvt_1 INVx1_ASAP7_75t_SL + PLACED ( 864 270 ) FS ;
END COMPONENTS
END DESIGN
