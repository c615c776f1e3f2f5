# M7 signal wire in a strap track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_die ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 24000 20000 ) ;

PINS 2 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M7 ( -272 0 ) ( 272 20000 ) + FIXED ( 7280 0 ) N
  + PORT + LAYER M7 ( -272 0 ) ( 272 20000 ) + FIXED ( 19280 0 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT + LAYER M7 ( -272 0 ) ( 272 20000 ) + FIXED ( 6000 0 ) N
  + PORT + LAYER M7 ( -272 0 ) ( 272 20000 ) + FIXED ( 18000 0 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( PIN VDD ) + USE POWER
  + ROUTED M7 544 + SHAPE STRIPE ( 7280 0 ) ( 7280 20000 )
    NEW M7 544 + SHAPE STRIPE ( 19280 0 ) ( 19280 20000 ) ;
- VSS ( PIN VSS ) + USE GROUND
  + ROUTED M7 544 + SHAPE STRIPE ( 6000 0 ) ( 6000 20000 )
    NEW M7 544 + SHAPE STRIPE ( 18000 0 ) ( 18000 20000 ) ;
END SPECIALNETS

# Keep-outs on M7 are 5.328 to 7.952 um and 17.328 to 19.952 um.
# Both M7 wires and the vias of n_left and n_right only touch a keep-out edge.
# The M7 wire of n_track, and its vias, reach 1 nm into the keep-out of the VDD strap at 19.28 um.
NETS 5 ;
- n_left
  + ROUTED M6 ( 2000 4000 ) ( 5312 * ) VIA67
    NEW M7 ( 5312 4000 ) ( * 10000 ) VIA67
    NEW M6 ( 2000 10000 ) ( 5312 * ) ;
- n_right
  + ROUTED M6 ( 10000 3000 ) ( 7968 * ) VIA67
    NEW M7 ( 7968 3000 ) ( * 16000 ) VIA67
    NEW M6 ( 7968 16000 ) ( 10000 * ) ;
- n_mid
  + ROUTED M6 ( 15000 2000 ) ( 12000 * ) VIA67
    NEW M7 ( 12000 2000 ) ( * 18000 ) VIA67
    NEW M6 ( 12000 18000 ) ( 15000 * ) ;
- n_under
  + ROUTED M6 ( 1000 12000 ) ( 23000 * ) ;
- n_track
  + ROUTED M6 ( 22000 5000 ) ( 19967 * ) VIA67
    NEW M7 ( 19967 5000 ) ( * 9000 ) VIA67
    NEW M6 ( 19967 9000 ) ( 22000 * ) ;
END NETS

END DESIGN
