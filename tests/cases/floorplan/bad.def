VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 165564 215190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3026 BY 1 STEP 54 0 ;
ROW ROW_720_3 asap7sc7p5t 90072 195480 N DO 1378 BY 1 STEP 54 0 ;
COMPONENTS 43 ;
    - u_get_bank_0 fakeram_256x128 + FIXED ( 52110 110160 ) N + HALO 1500 1500 1500 1500 ;
    - u_get_bank_1 fakeram_256x128 + FIXED ( 52110 21600 ) N + HALO 1500 1500 1500 1500 ;
    - u_list_0 fakeregfile_128x64 + FIXED ( 17064 77760 ) N + HALO 1500 1500 1500 1500 ;
    - u_list_1 fakeregfile_128x64 + FIXED ( 17064 41040 ) N + HALO 1500 1500 1500 1500 ;
    - u_put_bank_0 fakeram_256x128 + FIXED ( 71820 110160 ) N + HALO 1500 1500 1500 1500 ;
    - u_put_bank_1 fakeram_256x128 + FIXED ( 71820 21600 ) FN + HALO 1500 1500 1500 1500 ;
    - u_queue_0 fakeregfile_64x64 + FIXED ( 17064 144720 ) N + HALO 1500 1500 1500 1500 ;
    - u_queue_1 fakeregfile_64x64 + FIXED ( 17064 114480 ) N + HALO 1500 1500 1500 1500 ;
    - u_tlb_tag fakeram7_64x256 + FIXED ( 115236 17280 ) N + HALO 1500 1500 1500 1500 ;
    - u_tlb_xl fakeram7_64x256 + FIXED ( 115236 66960 ) N + HALO 1500 1500 1500 1500 ;
    - chain0_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - chain0_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 20000 35400 ) N ;
    - chain1_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 28000 30000 ) N ;
    - chain1_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 28000 35400 ) N ;
    - chain2_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 36000 30000 ) N ;
    - chain2_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 36000 35400 ) N ;
    - chain3_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 44000 30000 ) N ;
    - chain3_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 44000 35400 ) N ;
    - chain4_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 52000 30000 ) N ;
    - chain4_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 52000 35400 ) N ;
    - chain5_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - chain5_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 60000 35400 ) N ;
    - chain6_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 68000 30000 ) N ;
    - chain6_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 68000 35400 ) N ;
    - chain7_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 76000 30000 ) N ;
    - chain7_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 76000 35400 ) N ;
    - chain8_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 84000 30000 ) N ;
    - chain8_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 84000 35400 ) N ;
    - chain9_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 92000 30000 ) N ;
    - chain9_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 92000 35400 ) N ;
    - chain10_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 100000 30000 ) N ;
    - chain10_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 100000 35400 ) N ;
    - chain11_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 108000 30000 ) N ;
    - chain11_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 108000 35400 ) N ;
    - chain12_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 116000 30000 ) N ;
    - chain12_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 116000 35400 ) N ;
    - chain13_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 124000 30000 ) N ;
    - chain13_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 124000 35400 ) N ;
    - chain14_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 132000 30000 ) N ;
    - chain14_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 132000 35400 ) N ;
    - chain15_flop0 SDFHx1_ASAP7_75t_R + PLACED ( 140000 30000 ) N ;
    - chain15_flop1 SDFHx1_ASAP7_75t_R + PLACED ( 140000 35400 ) N ;
    - tap_tdo DFFHQNx1_ASAP7_75t_R + PLACED ( 90000 200000 ) N ;
END COMPONENTS
PINS 7 ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 100000 ) N ;
    - ls_wr_valid + NET ls_wr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 60000 ) N ;
    - fab_req_valid + NET fab_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 0 140000 ) N ;
    - rfl_req_valid + NET rfl_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 120000 0 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 215190 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82782 215190 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 130000 215190 ) N ;
END PINS
BLOCKAGES 10 ;
    - PLACEMENT + SOFT RECT ( 11867 114480 ) ( 15564 142480 ) ;
    - PLACEMENT + SOFT RECT ( 11867 144720 ) ( 15564 172720 ) ;
    - PLACEMENT + SOFT RECT ( 12440 41040 ) ( 15564 74640 ) ;
    - PLACEMENT + SOFT RECT ( 12440 77760 ) ( 15564 111360 ) ;
    - PLACEMENT + SOFT RECT ( 49412 21600 ) ( 50610 105600 ) ;
    - PLACEMENT + SOFT RECT ( 49412 110160 ) ( 50610 194160 ) ;
    - PLACEMENT + SOFT RECT ( 90040 21600 ) ( 91238 105600 ) ;
    - PLACEMENT + SOFT RECT ( 90040 110160 ) ( 91238 194160 ) ;
    - PLACEMENT + SOFT RECT ( 109624 17280 ) ( 113736 64080 ) ;
    - PLACEMENT + SOFT RECT ( 109624 66960 ) ( 113736 113760 ) ;
END BLOCKAGES
END DESIGN
