# ----------------------------------------------------------------------
# floorplan_pin_side.def  Partition with core_clk on the south edge
# ----------------------------------------------------------------------
# expect: pin_side
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tool_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 331 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_fifo.u_ram.u_macro fakeregfile_64x64 + FIXED ( 1080 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 10012 48 ) N ;
    - tx_tready + NET tx_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12012 48 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + PLACED ( 8012 9952 ) S ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_flop CLK ) + USE SIGNAL ;
    - tx_tready ( PIN tx_tready ) ( u_flop D ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) + USE SIGNAL ;
END NETS
END DESIGN
