VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9984 9984 ) ;
TRACKS X 12 DO 208 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 208 STEP 48 LAYER M5 ;
TRACKS X 60 DO 208 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 156 STEP 64 LAYER M6 ;
TRACKS X 16 DO 156 STEP 64 LAYER M7 ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 5004 0 ) ( 5004 9984 )
      NEW M5 0 + SHAPE STRIPE ( 5004 4000 ) VIA56_8_3_66_58
      NEW M7 544 + SHAPE STRIPE ( 2000 0 ) ( 2000 9984 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 544 + SHAPE STRIPE ( 0 3000 ) ( 9984 3000 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( a Y ) ( b A ) + USE SIGNAL
      + ROUTED M5 ( 1000 1000 ) ( * 6000 ) VIA56
      NEW M6 ( 1000 6000 ) ( 8000 * )
      NEW M4 ( 0 0 ) ( 9000 * ) ;
END NETS
END DESIGN
