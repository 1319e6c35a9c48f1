# floorplan check case, written by hand: good
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chain_group ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 4 ;
- u_ram_low fakeram_256x128 + FIXED ( 1000 8000 ) FN ;
- u_ram_high fakeram_256x128 + FIXED ( 82000 8000 ) N ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
- u_buffer BUFx2_ASAP7_75t_R + PLACED ( 50000 52000 ) N ;
END COMPONENTS
PINS 2 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 40000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 24 24 ) + PLACED ( 60000 0 ) N ;
END PINS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop SI ) ;
- chain_0 ( u_flop QN ) ( u_buffer A ) ;
- scan_out[0] ( u_buffer Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
