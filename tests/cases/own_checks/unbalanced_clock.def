VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tern_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 360000 ) ;
COMPONENTS 13 ;
    - core_root sg13g2_buf_2 + PLACED ( 100320 302400 ) N ;
    - near_flop sg13g2_dfrbpq_1 + PLACED ( 110400 302400 ) N ;
    - delay_0 sg13g2_buf_2 + PLACED ( 100320 264600 ) N ;
    - delay_1 sg13g2_buf_2 + PLACED ( 100320 226800 ) N ;
    - delay_2 sg13g2_buf_2 + PLACED ( 100320 189000 ) N ;
    - delay_3 sg13g2_buf_2 + PLACED ( 100320 151200 ) N ;
    - delay_4 sg13g2_buf_2 + PLACED ( 100320 113400 ) N ;
    - delay_5 sg13g2_buf_2 + PLACED ( 100320 75600 ) N ;
    - delay_6 sg13g2_buf_2 + PLACED ( 100320 37800 ) N ;
    - delay_7 sg13g2_buf_2 + PLACED ( 150240 37800 ) N ;
    - far_flop sg13g2_dfrbpq_1 + PLACED ( 160320 37800 ) N ;
    - apb_first sg13g2_dfrbpq_1 + PLACED ( 30240 302400 ) N ;
    - apb_second sg13g2_dfrbpq_1 + PLACED ( 30240 264600 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 500 )
        + PLACED ( 100000 359500 ) S ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -150 0 ) ( 150 500 )
        + PLACED ( 20000 359500 ) S ;
END PINS
NETS 15 ;
    - core_clk ( PIN core_clk ) ( core_root A ) ;
    - core_clk_root ( core_root X ) ( near_flop CLK ) ( delay_0 A ) ;
    - chain_1 ( delay_0 X ) ( delay_1 A ) ;
    - chain_2 ( delay_1 X ) ( delay_2 A ) ;
    - chain_3 ( delay_2 X ) ( delay_3 A ) ;
    - chain_4 ( delay_3 X ) ( delay_4 A ) ;
    - chain_5 ( delay_4 X ) ( delay_5 A ) ;
    - chain_6 ( delay_5 X ) ( delay_6 A ) ;
    - chain_7 ( delay_6 X ) ( delay_7 A ) ;
    - far_clock ( delay_7 X ) ( far_flop CLK ) ;
    - near_to_far ( near_flop Q ) ( far_flop D ) ;
    - far_to_near ( far_flop Q ) ( near_flop D ) ;
    - apb_pclk ( PIN apb_pclk ) ( apb_first CLK ) ( apb_second CLK ) ;
    - first_to_second ( apb_first Q ) ( apb_second D ) ;
    - second_to_first ( apb_second Q ) ( apb_first D ) ;
END NETS
END DESIGN
