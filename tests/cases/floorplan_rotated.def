# ==============================================================================
# floorplan_rotated.def : a turned journal macro and a pin on the wrong edge
# ==============================================================================

# The floorplan check must refuse this layout: u_bank0_m0 stands at R90 and
# the intake pin wr_tvalid sits on the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN figbird_rce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 192000 144000 ) ;

COMPONENTS 1 ;
    - u_journal.u_bank0_m0 fakeram_256x64 + FIXED ( 60000 90000 ) W ;
END COMPONENTS

PINS 1 ;
    - wr_tvalid + NET wr_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -96 -12 ) ( 96 12 ) + FIXED ( 191904 72012 ) N ;
END PINS

NETS 1 ;
    - wr_tvalid ( PIN wr_tvalid ) ;
END NETS

END DESIGN
