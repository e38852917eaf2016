VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxe_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116320 74320 ) ;
ROW ROW_0 asap7sc7p5t 2160 53190 N DO 2073 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 53460 FS DO 2073 BY 1 STEP 54 0 ;
TRACKS X 12 DO 2423 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1548 STEP 48 LAYER M4 ;
COMPONENTS 14 ;
    - u_prog fakeram7_128x64 + FIXED ( 5460 4176 ) FN ;
    - u_list fakeregfile_64x64 + FIXED ( 27220 4176 ) N ;
    - u_cap_0 fakeram7_64x256 + FIXED ( 39580 4176 ) FN ;
    - u_cap_1 fakeram7_64x256 + FIXED ( 78130 4176 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 53190 ) N ;
    - pb_0 SDFHx1_ASAP7_75t_R + PLACED ( 3024 53190 ) N ;
    - scan_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 6048 53190 ) N ;
    - core_0 SDFHx1_ASAP7_75t_R + PLACED ( 9072 53190 ) N ;
    - core_1 SDFHx1_ASAP7_75t_R + PLACED ( 12096 53190 ) N ;
    - core_2 SDFHx1_ASAP7_75t_R + PLACED ( 15120 53190 ) N ;
    - u_sync_wr_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 18144 53190 ) N ;
    - u_cg ICGx1_ASAP7_75t_R + PLACED ( 21168 53190 ) N ;
    - u_se_buf BUFx2_ASAP7_75t_R + PLACED ( 24192 53460 ) FS ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 27216 53460 ) FS ;
END COMPONENTS
PINS 12 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 75468 42 ) N ;
    - clk_pb + NET clk_pb + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2796 42 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31020 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32028 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33036 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34044 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35052 42 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40044 ) N ;
    - pay_tvalid + NET pay_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30060 ) N ;
    - res_valid + NET res_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 116278 40044 ) N ;
    - rst_pb_n + NET rst_pb_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36060 42 ) N ;
END PINS
NETS 17 ;
    - clk_pb ( PIN clk_pb ) ( pb_0 CLK ) ( scan_lockup_0 CLK ) + USE CLOCK ;
    - clk_core ( PIN clk_core ) ( core_0 CLK ) ( core_1 CLK ) ( u_sync_wr_0 CLK ) ( u_cg CLK ) + USE CLOCK ;
    - gated_clk ( u_cg GCLK ) ( core_2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_se_buf A ) ( u_cg SE ) + USE SIGNAL ;
    - scan_en_buffered ( u_se_buf Y ) ( pb_0 SE ) ( core_0 SE ) ( core_1 SE ) ( core_2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( pb_0 SI ) + USE SIGNAL ;
    - pb_0_qn ( pb_0 QN ) ( scan_lockup_0 D ) ( u_sync_wr_0 D ) + USE SIGNAL ;
    - scan_lockup_0_q ( scan_lockup_0 Q ) ( core_0 SI ) + USE SIGNAL ;
    - core_0_qn ( core_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( core_1 SI ) + USE SIGNAL ;
    - core_1_qn ( core_1 QN ) ( core_2 SI ) ( u_buf A ) + USE SIGNAL ;
    - core_1_buffered ( u_buf Y ) ( core_0 D ) ( core_2 D ) + USE SIGNAL ;
    - core_2_qn ( core_2 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) ( core_1 D ) + USE SIGNAL ;
    - pay_tvalid ( PIN pay_tvalid ) ( pb_0 D ) + USE SIGNAL ;
    - sync_qn ( u_sync_wr_0 QN ) ( PIN res_valid ) + USE SIGNAL ;
    - rst_core_n ( PIN rst_core_n ) ( u_cg ENA ) + USE SIGNAL ;
END NETS
END DESIGN
