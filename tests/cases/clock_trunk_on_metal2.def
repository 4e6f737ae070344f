VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_on_metal2 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 3 ;
- u_root sg13g2_buf_4 + PLACED ( 100320 49140 ) N ;
- u_flop0 sg13g2_dfrbpq_1 + PLACED ( 60000 71820 ) N ;
- u_flop1 sg13g2_dfrbpq_1 + PLACED ( 140160 71820 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -150 0 ) ( 150 600 ) + PLACED ( 100080 0 ) N ;
END PINS
NETS 2 ;
- clk ( PIN clk ) ( u_root A ) + USE CLOCK
  + ROUTED Metal4 ( 100080 300 ) ( 100080 20000 )
    NEW Metal2 ( 100080 20000 ) ( 100080 49000 ) ;
- clk_leaf ( u_root X ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK
  + ROUTED Metal3 ( 61000 60000 ) ( 141000 60000 ) ;
END NETS
END DESIGN
