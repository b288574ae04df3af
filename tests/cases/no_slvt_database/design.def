# ----------------------------------------------------------------------------
# design.def : SLVT check case, one SLVT inverter placed
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
- inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- buffer_0 BUFx2_ASAP7_75t_L + PLACED ( 1080 540 ) N ;
- slow_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 540 ) N ;
END COMPONENTS
END DESIGN
