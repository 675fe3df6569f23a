VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - routed ( u1 Y ) ( u2 A )
      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) ;
    - open ( u2 Y ) ( u3 A ) ;
END NETS
END DESIGN
