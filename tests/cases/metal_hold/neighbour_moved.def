VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN metal_hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
      + LAYER M4 WIDTH 24 SPACING 48
    ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - u_spare NAND2xp5_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_load INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 ( 540 1080 ) ( 4860 1080 ) ;
END SPECIALNETS
NETS 3 ;
    - net_touched ( u_spare Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 1233 1215 ) ( 2781 * ) ( * 1251 )
      NEW M2 ( 1233 1215 ) VIA12
      NEW M2 ( 2781 1215 ) VIA12 ;
    - net_neighbour ( u_load Y ) ( u_flop D ) + USE SIGNAL
      + ROUTED M3 ( 2817 1143 ) ( * 1593 )
      NEW M2 ( 2817 1593 ) ( 3411 * )
      NEW M2 ( 2817 1593 ) RECT ( -23 -9 9 9 )
      NEW M2 ( 2817 1143 ) VIA23
      NEW M2 ( 2817 1593 ) VIA23
      NEW M1 ( 3375 1593 ) VIA12 ;
    - clk ( u_flop CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M4 ( 3321 1944 ) ( 5184 * )
      NEW M3 TAPER ( 3321 1755 ) ( * 1944 )
      NEW M3 ( 3321 1944 ) VIA34
      NEW M2 ( 3321 1755 ) VIA23 ;
END NETS
END DESIGN
