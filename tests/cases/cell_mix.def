# Eight cells, three of them SLVT hold buffers, for the hold buffer and SLVT checks
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_mix ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;

COMPONENTS 8 ;
- hold1 BUFx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- hold2 BUFx2_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
- u_logic/hold3 BUFx2_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
- place4 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
- inverter5 INVx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
- inverter6 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
- inverter7 INVx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
- inverter8 INVx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
END COMPONENTS

END DESIGN
