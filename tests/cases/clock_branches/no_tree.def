VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 3 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 5000 5400 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 5400 ) N ;
    - u_free DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 8100 ) N ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5400 ) N ;
    - clk_pb + NET clk_pb + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 8100 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 10800 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 13500 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_gate CLK ) ( u_free CLK ) + USE CLOCK ;
    - clk_pb ( PIN clk_pb ) + USE CLOCK ;
    - gated_clock ( u_gate GCLK ) ( u_flop CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) ( u_gate SE ) ;
    - data ( PIN data ) ( u_flop D ) ( u_free D ) ;
    - unused ( u_flop QN ) ( u_free QN ) ;
END NETS
END DESIGN
