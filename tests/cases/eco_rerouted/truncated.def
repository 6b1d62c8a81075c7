VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 2400 ) ( 4000 * ) ;
