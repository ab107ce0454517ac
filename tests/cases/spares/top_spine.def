VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
ROW ROW_0 asap7sc7p5t 0 37000 N DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - u_lane0 oic_tile + FIXED ( 0 0 ) N ;
    - u_lane4 oic_tile + FIXED ( 0 50000 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 16000 39700 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 35000 46450 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 16500 46450 ) N ;
    - spare_00_nand2 NAND2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 20000 39700 ) N ;
    - spare_00_nor2 NOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 20540 39700 ) N ;
    - spare_00_inv0 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 21080 39700 ) N ;
    - spare_00_inv1 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 21296 39700 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_L + SOURCE USER + FIXED ( 21512 39700 ) N ;
    - spare_00_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 21890 39700 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 20000 39970 ) FS ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 20432 39970 ) FS ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 20864 39970 ) FS ;
    - spare_00_flop1 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 22214 39970 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + SOURCE USER + FIXED ( 23564 39970 ) FS ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + FIXED ( 23726 39970 ) FS ;
    - input_scan_en BUFx2_ASAP7_75t_L + PLACED ( 31000 38080 ) N ;
    - scan_in_0_buffer BUFx2_ASAP7_75t_L + PLACED ( 17000 37540 ) N ;
    - scan_out_0_buffer BUFx4_ASAP7_75t_L + PLACED ( 28000 42400 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 18000 37540 ) N ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 25000 42400 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 26000 40240 ) N ;
    - u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 27000 40510 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_L
      + PLACED ( 24000 45100 ) N ;
    - u_far NAND2x1_ASAP7_75t_L + PLACED ( 95000 5000 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 26000 37000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 32000 37000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 17000 37000 ) N ;
    - scan_out[0] + NET scan_out[0]_chain + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 28000 47000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 19000 37000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 25000 47000 ) N ;
    - gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 27000 37000 ) N ;
END PINS
NETS 17 ;
    - clk_core ( PIN clk_core ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_gate CLK ) ( spare_00_flop0 CLK )
      ( spare_00_flop1 CLK ) + USE CLOCK
      + ROUTED M4 ( 26000 37000 ) ( * 40100 )
      NEW M3 ( 21500 40100 ) ( 26000 * ) ;
    - gated_clock ( u_gate GCLK ) ( u_reg2 CLK ) + USE CLOCK ;
    - gate_enable ( PIN gate_enable ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( input_scan_en A ) + USE SIGNAL ;
    - scan_enable_tree ( input_scan_en Y ) ( u_reg0 SE ) ( u_reg1 SE ) ( u_reg2 SE ) ( u_gate SE )
      ( spare_00_flop0 SE ) ( spare_00_flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - scan_in_0_chain ( scan_in_0_buffer Y ) ( u_reg0 SI ) + USE SIGNAL ;
    - reg0_q ( u_reg0 QN ) ( spare_00_flop0 SI ) ( u_nand A ) + USE SIGNAL ;
    - spare_00_flop0_scan_out ( spare_00_flop0 QN ) ( spare_00_flop1 SI ) + USE SIGNAL ;
    - spare_00_flop1_scan_out ( spare_00_flop1 QN ) ( u_reg2 SI ) + USE SIGNAL ;
    - reg2_q ( u_reg2 QN ) ( u_reg1 SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_reg0 D ) ( u_nand B ) ( u_far A ) ( u_far B ) ( u_reg2 D ) + USE SIGNAL ;
    - nand_y ( u_nand Y ) ( u_reg1 D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_reg1 QN ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0]_chain ( PIN scan_out[0] ) ( scan_out_0_buffer Y ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tiehi H ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_oai21 A1 )
      ( spare_00_oai21 A2 ) ( spare_00_oai21 B ) ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_inv1 A ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tielo L ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_aoi21 A1 )
      ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B ) ( spare_00_buf A ) ( spare_00_inv0 A ) ( spare_00_flop0 D )
      ( spare_00_flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 20100 39835 ) ( 23800 * )
      NEW M1 ( 20100 39835 ) VIA12
      NEW M1 ( 23800 39835 ) VIA12 ;
END NETS
END DESIGN
