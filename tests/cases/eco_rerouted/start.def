VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
    - kept ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 2000 ) ( * 5000 ) ;
    - moved ( u3 Y ) ( u4 A ) + USE SIGNAL
      + ROUTED Metal3 ( 1000 2000 ) ( 4000 * ) ;
    - touched ( u5 Y ) ( u6 A ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 2000 ) ( * 6000 ) ;
    - gone ( u7 Y ) ( u8 A ) + USE SIGNAL
      + ROUTED Metal2 ( 7000 2000 ) ( * 6000 ) ;
END NETS
END DESIGN
