VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dmc_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1296 756 ) ;
ROW ROW_1 asap7sc7p5t 108 108 FS DO 20 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 378 N DO 20 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 108 108 ) FS ;
- tap_2 TAPCELL_ASAP7_75t_R + PLACED ( 108 378 ) N ;
- inverter_1 INVx1_ASAP7_75t_R + PLACED ( 216 108 ) FS ;
- inverter_2 INVx1_ASAP7_75t_R + PLACED ( 216 378 ) N ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 432 108 ) FS ;
- buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 432 378 ) N ;
- buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 756 108 ) FS ;
- buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 756 378 ) N ;
- inverter_3 INVx1_ASAP7_75t_R + PLACED ( 1026 108 ) FS ;
END COMPONENTS
END DESIGN
