VERSION 5.8 ;
DESIGN rxfe ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - u_gate NAND2x1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - u_load INVx2_ASAP7_75t_L + PLACED ( 12216 2160 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_L + FIXED ( 14000 2160 ) N ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_L + FIXED ( 16000 2160 ) N ;
END COMPONENTS
NETS 4 ;
    - a ( u_gate A ) ( spare_0_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 10000 2300 ) ( 14000 * ) ;
    - y ( u_gate Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 10200 2300 ) ( 12000 * ) ;
    - tie ( spare_0_tielo_0 L ) ( spare_0_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 14100 2300 ) ( 16000 * ) ;
    - other ( u_load Y ) ( u_gate B ) + USE SIGNAL
      + ROUTED M3 ( 12100 2300 ) ( * 4200 ) ;
END NETS
END DESIGN
