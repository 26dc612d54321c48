VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rotated_macro ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 900000 ) ;
ROW core_row_0 CoreSite 4800 5040 N DO 600 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 100800 ) W ;
    - u_buffer sg13g2_buf_1 + PLACED ( 144000 5040 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 0 ) ( 100 1000 )
        + FIXED ( 150240 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_buffer A ) + USE SIGNAL ;
END NETS
END DESIGN
