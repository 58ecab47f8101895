VERSION 5.8 ;
NETS 2 ;
- a ( u1 A ) ( u2 Y ) + USE SIGNAL ;
- b ( u3 A ) ( u4 Y ) + USE SIGNAL
  + ROUTED M2 ( 0 0 ) ( 10 0 ) ;
END NETS
