# The west half is packed with SLVT cells and the east half is nearly empty.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxfe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 6480 ) ;
COMPONENTS 48 ;
    - u_west_0 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_west_1 FAx1_ASAP7_75t_SL + PLACED ( 2484 2160 ) N ;
    - u_west_2 FAx1_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_west_3 NAND2x1_ASAP7_75t_SL + PLACED ( 3996 2160 ) N ;
    - u_east_4 INVx2_ASAP7_75t_L + PLACED ( 5076 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5292 2160 ) N ;
    - u_west_5 FAx1_ASAP7_75t_SL + PLACED ( 2160 2430 ) N ;
    - u_west_6 NAND2x1_ASAP7_75t_SL + PLACED ( 2916 2430 ) N ;
    - u_west_7 FAx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) N ;
    - u_west_8 FAx1_ASAP7_75t_SL + PLACED ( 3996 2430 ) N ;
    - u_east_9 INVx2_ASAP7_75t_L + PLACED ( 5076 2430 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 5292 2430 ) N ;
    - u_west_10 FAx1_ASAP7_75t_SL + PLACED ( 2160 2700 ) N ;
    - u_west_11 FAx1_ASAP7_75t_SL + PLACED ( 2916 2700 ) N ;
    - u_west_12 NAND2x1_ASAP7_75t_SL + PLACED ( 3672 2700 ) N ;
    - u_west_13 FAx1_ASAP7_75t_SL + PLACED ( 3996 2700 ) N ;
    - u_east_14 INVx2_ASAP7_75t_L + PLACED ( 5076 2700 ) N ;
    - FILLER_2 FILLER_ASAP7_75t_R + PLACED ( 5292 2700 ) N ;
    - u_west_15 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 2970 ) N ;
    - u_west_16 FAx1_ASAP7_75t_SL + PLACED ( 2484 2970 ) N ;
    - u_west_17 FAx1_ASAP7_75t_SL + PLACED ( 3240 2970 ) N ;
    - u_west_18 NAND2x1_ASAP7_75t_SL + PLACED ( 3996 2970 ) N ;
    - u_east_19 INVx2_ASAP7_75t_L + PLACED ( 5076 2970 ) N ;
    - FILLER_3 FILLER_ASAP7_75t_R + PLACED ( 5292 2970 ) N ;
    - u_west_20 FAx1_ASAP7_75t_SL + PLACED ( 2160 3240 ) N ;
    - u_west_21 NAND2x1_ASAP7_75t_SL + PLACED ( 2916 3240 ) N ;
    - u_west_22 FAx1_ASAP7_75t_SL + PLACED ( 3240 3240 ) N ;
    - u_west_23 FAx1_ASAP7_75t_SL + PLACED ( 3996 3240 ) N ;
    - u_east_24 INVx2_ASAP7_75t_L + PLACED ( 5076 3240 ) N ;
    - FILLER_4 FILLER_ASAP7_75t_R + PLACED ( 5292 3240 ) N ;
    - u_west_25 FAx1_ASAP7_75t_SL + PLACED ( 2160 3510 ) N ;
    - u_west_26 FAx1_ASAP7_75t_SL + PLACED ( 2916 3510 ) N ;
    - u_west_27 NAND2x1_ASAP7_75t_SL + PLACED ( 3672 3510 ) N ;
    - u_west_28 FAx1_ASAP7_75t_SL + PLACED ( 3996 3510 ) N ;
    - u_east_29 INVx2_ASAP7_75t_L + PLACED ( 5076 3510 ) N ;
    - FILLER_5 FILLER_ASAP7_75t_R + PLACED ( 5292 3510 ) N ;
    - u_west_30 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 3780 ) N ;
    - u_west_31 FAx1_ASAP7_75t_SL + PLACED ( 2484 3780 ) N ;
    - u_west_32 FAx1_ASAP7_75t_SL + PLACED ( 3240 3780 ) N ;
    - u_west_33 NAND2x1_ASAP7_75t_SL + PLACED ( 3996 3780 ) N ;
    - u_east_34 INVx2_ASAP7_75t_L + PLACED ( 5076 3780 ) N ;
    - FILLER_6 FILLER_ASAP7_75t_R + PLACED ( 5292 3780 ) N ;
    - u_west_35 FAx1_ASAP7_75t_SL + PLACED ( 2160 4050 ) N ;
    - u_west_36 NAND2x1_ASAP7_75t_SL + PLACED ( 2916 4050 ) N ;
    - u_west_37 FAx1_ASAP7_75t_SL + PLACED ( 3240 4050 ) N ;
    - u_west_38 FAx1_ASAP7_75t_SL + PLACED ( 3996 4050 ) N ;
    - u_east_39 INVx2_ASAP7_75t_L + PLACED ( 5076 4050 ) N ;
    - FILLER_7 FILLER_ASAP7_75t_R + PLACED ( 5292 4050 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
