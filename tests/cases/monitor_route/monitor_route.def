VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN monitor_route ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 543888 307200 ) ;

COMPONENTS 1 ;
    - u_top mud_top + FIXED ( 0 0 ) N ;
END COMPONENTS

PINS 32 ;
    - sense[0] + NET sense[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 173000 249996 ) N ;
    - sense[1] + NET sense[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 179000 249996 ) N ;
    - sense[2] + NET sense[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 185000 249996 ) N ;
    - sense[3] + NET sense[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 191000 249996 ) N ;
    - sense[4] + NET sense[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 173000 255996 ) N ;
    - sense[5] + NET sense[5] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 179000 255996 ) N ;
    - sense[6] + NET sense[6] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 185000 255996 ) N ;
    - sense[7] + NET sense[7] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 191000 255996 ) N ;
    - sense[8] + NET sense[8] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 173000 261996 ) N ;
    - sense[9] + NET sense[9] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 179000 261996 ) N ;
    - sense[10] + NET sense[10] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 185000 261996 ) N ;
    - sense[11] + NET sense[11] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 191000 261996 ) N ;
    - sense[12] + NET sense[12] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 173000 267996 ) N ;
    - sense[13] + NET sense[13] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 179000 267996 ) N ;
    - sense[14] + NET sense[14] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 185000 267996 ) N ;
    - sense[15] + NET sense[15] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 191000 267996 ) N ;
    - readout[0] + NET sense[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189084 307200 ) N ;
    - readout[1] + NET sense[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189228 307200 ) N ;
    - readout[2] + NET sense[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189372 307200 ) N ;
    - readout[3] + NET sense[3] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189516 307200 ) N ;
    - readout[4] + NET sense[4] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189660 307200 ) N ;
    - readout[5] + NET sense[5] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189804 307200 ) N ;
    - readout[6] + NET sense[6] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 189948 307200 ) N ;
    - readout[7] + NET sense[7] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190092 307200 ) N ;
    - readout[8] + NET sense[8] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190236 307200 ) N ;
    - readout[9] + NET sense[9] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190380 307200 ) N ;
    - readout[10] + NET sense[10] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190524 307200 ) N ;
    - readout[11] + NET sense[11] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190668 307200 ) N ;
    - readout[12] + NET sense[12] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190812 307200 ) N ;
    - readout[13] + NET sense[13] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 190956 307200 ) N ;
    - readout[14] + NET sense[14] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 191100 307200 ) N ;
    - readout[15] + NET sense[15] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -192 ) ( 12 0 ) + FIXED ( 191244 307200 ) N ;
END PINS

NETS 16 ;
    - sense[0] ( PIN sense[0] ) ( PIN readout[0] ) + USE SIGNAL ;
    - sense[1] ( PIN sense[1] ) ( PIN readout[1] ) + USE SIGNAL ;
    - sense[2] ( PIN sense[2] ) ( PIN readout[2] ) + USE SIGNAL ;
    - sense[3] ( PIN sense[3] ) ( PIN readout[3] ) + USE SIGNAL ;
    - sense[4] ( PIN sense[4] ) ( PIN readout[4] ) + USE SIGNAL ;
    - sense[5] ( PIN sense[5] ) ( PIN readout[5] ) + USE SIGNAL ;
    - sense[6] ( PIN sense[6] ) ( PIN readout[6] ) + USE SIGNAL ;
    - sense[7] ( PIN sense[7] ) ( PIN readout[7] ) + USE SIGNAL ;
    - sense[8] ( PIN sense[8] ) ( PIN readout[8] ) + USE SIGNAL ;
    - sense[9] ( PIN sense[9] ) ( PIN readout[9] ) + USE SIGNAL ;
    - sense[10] ( PIN sense[10] ) ( PIN readout[10] ) + USE SIGNAL ;
    - sense[11] ( PIN sense[11] ) ( PIN readout[11] ) + USE SIGNAL ;
    - sense[12] ( PIN sense[12] ) ( PIN readout[12] ) + USE SIGNAL ;
    - sense[13] ( PIN sense[13] ) ( PIN readout[13] ) + USE SIGNAL ;
    - sense[14] ( PIN sense[14] ) ( PIN readout[14] ) + USE SIGNAL ;
    - sense[15] ( PIN sense[15] ) ( PIN readout[15] ) + USE SIGNAL ;
END NETS

END DESIGN
