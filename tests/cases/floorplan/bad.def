VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 165564 215190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 3026 BY 1 STEP 54 0 ;
ROW ROW_720_3 asap7sc7p5t 90072 195480 N DO 1378 BY 1 STEP 54 0 ;
COMPONENTS 91 ;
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
    - spare_0_0_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 6372 9180 ) N ;
    - spare_0_0_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 6534 9180 ) N ;
    - spare_0_0_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7884 9180 ) N ;
    - spare_0_0_SDFHx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 9234 9180 ) N ;
    - spare_0_0_SDFHx1_3 SDFHx1_ASAP7_75t_R + PLACED ( 6372 9450 ) FS ;
    - spare_0_0_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 7722 9450 ) FS ;
    - spare_0_0_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 7938 9450 ) FS ;
    - spare_0_0_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 8154 9450 ) FS ;
    - spare_0_0_NAND2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 8424 9450 ) FS ;
    - spare_0_0_NAND2xp5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 8640 9450 ) FS ;
    - spare_0_0_NOR2xp33_0 NOR2xp33_ASAP7_75t_R + PLACED ( 8856 9450 ) FS ;
    - spare_0_0_NOR2xp33_1 NOR2xp33_ASAP7_75t_R + PLACED ( 9072 9450 ) FS ;
    - spare_0_0_NOR3xp33_0 NOR3xp33_ASAP7_75t_R + PLACED ( 9288 9450 ) FS ;
    - spare_0_0_AOI22xp5_0 AOI22xp5_ASAP7_75t_R + PLACED ( 9558 9450 ) FS ;
    - spare_0_0_OAI22xp5_0 OAI22xp5_ASAP7_75t_R + PLACED ( 9882 9450 ) FS ;
    - spare_0_0_XOR2xp5_0 XOR2xp5_ASAP7_75t_R + PLACED ( 10206 9450 ) FS ;
    - spare_6_11_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 95526 187380 ) N ;
    - spare_6_11_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 95688 187380 ) N ;
    - spare_6_11_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 97038 187380 ) N ;
    - spare_6_11_SDFHx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 98388 187380 ) N ;
    - spare_6_11_SDFHx1_3 SDFHx1_ASAP7_75t_R + PLACED ( 95526 187650 ) FS ;
    - spare_6_11_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 96876 187650 ) FS ;
    - spare_6_11_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 97092 187650 ) FS ;
    - spare_6_11_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 97308 187650 ) FS ;
    - spare_6_11_NAND2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 97578 187650 ) FS ;
    - spare_6_11_NAND2xp5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 97794 187650 ) FS ;
    - spare_6_11_NOR2xp33_0 NOR2xp33_ASAP7_75t_R + PLACED ( 98010 187650 ) FS ;
    - spare_6_11_NOR2xp33_1 NOR2xp33_ASAP7_75t_R + PLACED ( 98226 187650 ) FS ;
    - spare_6_11_NOR3xp33_0 NOR3xp33_ASAP7_75t_R + PLACED ( 98442 187650 ) FS ;
    - spare_6_11_AOI22xp5_0 AOI22xp5_ASAP7_75t_R + PLACED ( 98712 187650 ) FS ;
    - spare_6_11_OAI22xp5_0 OAI22xp5_ASAP7_75t_R + PLACED ( 99036 187650 ) FS ;
    - spare_6_11_XOR2xp5_0 XOR2xp5_ASAP7_75t_R + PLACED ( 99360 187650 ) FS ;
    - spare_10_11_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 154926 187380 ) N ;
    - spare_10_11_SDFHx1_0 SDFHx1_ASAP7_75t_R + PLACED ( 155088 187380 ) N ;
    - spare_10_11_SDFHx1_1 SDFHx1_ASAP7_75t_R + PLACED ( 156438 187380 ) N ;
    - spare_10_11_SDFHx1_2 SDFHx1_ASAP7_75t_R + PLACED ( 157788 187380 ) N ;
    - spare_10_11_SDFHx1_3 SDFHx1_ASAP7_75t_R + PLACED ( 154926 187650 ) FS ;
    - spare_10_11_INVx2_0 INVx2_ASAP7_75t_R + PLACED ( 156276 187650 ) FS ;
    - spare_10_11_INVx2_1 INVx2_ASAP7_75t_R + PLACED ( 156492 187650 ) FS ;
    - spare_10_11_BUFx2_0 BUFx2_ASAP7_75t_R + PLACED ( 156708 187650 ) FS ;
    - spare_10_11_NAND2xp5_0 NAND2xp5_ASAP7_75t_R + PLACED ( 156978 187650 ) FS ;
    - spare_10_11_NAND2xp5_1 NAND2xp5_ASAP7_75t_R + PLACED ( 157194 187650 ) FS ;
    - spare_10_11_NOR2xp33_0 NOR2xp33_ASAP7_75t_R + PLACED ( 157410 187650 ) FS ;
    - spare_10_11_NOR2xp33_1 NOR2xp33_ASAP7_75t_R + PLACED ( 157626 187650 ) FS ;
    - spare_10_11_NOR3xp33_0 NOR3xp33_ASAP7_75t_R + PLACED ( 157842 187650 ) FS ;
    - spare_10_11_AOI22xp5_0 AOI22xp5_ASAP7_75t_R + PLACED ( 158112 187650 ) FS ;
    - spare_10_11_OAI22xp5_0 OAI22xp5_ASAP7_75t_R + PLACED ( 158436 187650 ) FS ;
    - spare_10_11_XOR2xp5_0 XOR2xp5_ASAP7_75t_R + PLACED ( 158760 187650 ) FS ;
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
NETS 4 ;
    - spare_0_0_tie ( spare_0_0_TIELOx1_0 L ) ( spare_0_0_SDFHx1_0 CLK ) ( spare_0_0_SDFHx1_0 D )
      ( spare_0_0_SDFHx1_0 SE ) ( spare_0_0_SDFHx1_0 SI ) ( spare_0_0_SDFHx1_1 CLK ) ( spare_0_0_SDFHx1_1 D )
      ( spare_0_0_SDFHx1_1 SE ) ( spare_0_0_SDFHx1_1 SI ) ( spare_0_0_SDFHx1_2 CLK ) ( spare_0_0_SDFHx1_2 D )
      ( spare_0_0_SDFHx1_2 SE ) ( spare_0_0_SDFHx1_2 SI ) ( spare_0_0_SDFHx1_3 CLK ) ( spare_0_0_SDFHx1_3 D )
      ( spare_0_0_SDFHx1_3 SE ) ( spare_0_0_SDFHx1_3 SI ) ( spare_0_0_INVx2_0 A ) ( spare_0_0_INVx2_1 A )
      ( spare_0_0_BUFx2_0 A ) ( spare_0_0_NAND2xp5_0 A ) ( spare_0_0_NAND2xp5_0 B ) ( spare_0_0_NAND2xp5_1 A )
      ( spare_0_0_NAND2xp5_1 B ) ( spare_0_0_NOR2xp33_0 A ) ( spare_0_0_NOR2xp33_0 B )
      ( spare_0_0_NOR2xp33_1 A ) ( spare_0_0_NOR2xp33_1 B ) ( spare_0_0_NOR3xp33_0 A )
      ( spare_0_0_NOR3xp33_0 B ) ( spare_0_0_NOR3xp33_0 C ) ( spare_0_0_AOI22xp5_0 A1 )
      ( spare_0_0_AOI22xp5_0 A2 ) ( spare_0_0_AOI22xp5_0 B1 ) ( spare_0_0_AOI22xp5_0 B2 )
      ( spare_0_0_OAI22xp5_0 A1 ) ( spare_0_0_OAI22xp5_0 A2 ) ( spare_0_0_OAI22xp5_0 B1 )
      ( spare_0_0_OAI22xp5_0 B2 ) ( spare_0_0_XOR2xp5_0 A ) ( spare_0_0_XOR2xp5_0 B ) + USE SIGNAL ;
    - spare_6_11_tie ( spare_6_11_TIELOx1_0 L ) ( spare_6_11_SDFHx1_0 CLK ) ( spare_6_11_SDFHx1_0 D )
      ( spare_6_11_SDFHx1_0 SE ) ( spare_6_11_SDFHx1_0 SI ) ( spare_6_11_SDFHx1_1 CLK )
      ( spare_6_11_SDFHx1_1 D ) ( spare_6_11_SDFHx1_1 SE ) ( spare_6_11_SDFHx1_1 SI )
      ( spare_6_11_SDFHx1_2 CLK ) ( spare_6_11_SDFHx1_2 D ) ( spare_6_11_SDFHx1_2 SE )
      ( spare_6_11_SDFHx1_2 SI ) ( spare_6_11_SDFHx1_3 CLK ) ( spare_6_11_SDFHx1_3 D )
      ( spare_6_11_SDFHx1_3 SE ) ( spare_6_11_SDFHx1_3 SI ) ( spare_6_11_INVx2_0 A ) ( spare_6_11_INVx2_1 A )
      ( spare_6_11_BUFx2_0 A ) ( spare_6_11_NAND2xp5_0 A ) ( spare_6_11_NAND2xp5_0 B )
      ( spare_6_11_NAND2xp5_1 A ) ( spare_6_11_NAND2xp5_1 B ) ( spare_6_11_NOR2xp33_0 A )
      ( spare_6_11_NOR2xp33_0 B ) ( spare_6_11_NOR2xp33_1 A ) ( spare_6_11_NOR2xp33_1 B )
      ( spare_6_11_NOR3xp33_0 A ) ( spare_6_11_NOR3xp33_0 B ) ( spare_6_11_NOR3xp33_0 C )
      ( spare_6_11_AOI22xp5_0 A1 ) ( spare_6_11_AOI22xp5_0 A2 ) ( spare_6_11_AOI22xp5_0 B1 )
      ( spare_6_11_AOI22xp5_0 B2 ) ( spare_6_11_OAI22xp5_0 A1 ) ( spare_6_11_OAI22xp5_0 A2 )
      ( spare_6_11_OAI22xp5_0 B1 ) ( spare_6_11_OAI22xp5_0 B2 ) ( spare_6_11_XOR2xp5_0 A )
      ( spare_6_11_XOR2xp5_0 B ) + USE SIGNAL ;
    - spare_10_11_tie ( spare_10_11_TIELOx1_0 L ) ( spare_10_11_SDFHx1_0 CLK ) ( spare_10_11_SDFHx1_0 D )
      ( spare_10_11_SDFHx1_0 SE ) ( spare_10_11_SDFHx1_0 SI ) ( spare_10_11_SDFHx1_1 CLK )
      ( spare_10_11_SDFHx1_1 D ) ( spare_10_11_SDFHx1_1 SE ) ( spare_10_11_SDFHx1_1 SI )
      ( spare_10_11_SDFHx1_2 CLK ) ( spare_10_11_SDFHx1_2 D ) ( spare_10_11_SDFHx1_2 SE )
      ( spare_10_11_SDFHx1_2 SI ) ( spare_10_11_SDFHx1_3 CLK ) ( spare_10_11_SDFHx1_3 D )
      ( spare_10_11_SDFHx1_3 SE ) ( spare_10_11_SDFHx1_3 SI ) ( spare_10_11_INVx2_0 A )
      ( spare_10_11_INVx2_1 A ) ( spare_10_11_BUFx2_0 A ) ( spare_10_11_NAND2xp5_0 A )
      ( spare_10_11_NAND2xp5_0 B ) ( spare_10_11_NAND2xp5_1 A ) ( spare_10_11_NAND2xp5_1 B )
      ( spare_10_11_NOR2xp33_0 A ) ( spare_10_11_NOR2xp33_0 B ) ( spare_10_11_NOR2xp33_1 A )
      ( spare_10_11_NOR2xp33_1 B ) ( spare_10_11_NOR3xp33_0 A ) ( spare_10_11_NOR3xp33_0 B )
      ( spare_10_11_NOR3xp33_0 C ) ( spare_10_11_AOI22xp5_0 A1 ) ( spare_10_11_AOI22xp5_0 A2 )
      ( spare_10_11_AOI22xp5_0 B1 ) ( spare_10_11_AOI22xp5_0 B2 ) ( spare_10_11_OAI22xp5_0 A1 )
      ( spare_10_11_OAI22xp5_0 A2 ) ( spare_10_11_OAI22xp5_0 B1 ) ( spare_10_11_OAI22xp5_0 B2 )
      ( spare_10_11_XOR2xp5_0 A ) ( spare_10_11_XOR2xp5_0 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK )
      ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain4_flop0 CLK )
      ( chain4_flop1 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK )
      ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) ( chain8_flop0 CLK ) ( chain8_flop1 CLK ) ( chain9_flop0 CLK )
      ( chain9_flop1 CLK ) ( chain10_flop0 CLK ) ( chain10_flop1 CLK ) ( chain11_flop0 CLK )
      ( chain11_flop1 CLK ) ( chain12_flop0 CLK ) ( chain12_flop1 CLK ) ( chain13_flop0 CLK )
      ( chain13_flop1 CLK ) ( chain14_flop0 CLK ) ( chain14_flop1 CLK ) ( chain15_flop0 CLK )
      ( chain15_flop1 CLK ) ( tap_tdo CLK ) + USE CLOCK ;
END NETS
END DESIGN
