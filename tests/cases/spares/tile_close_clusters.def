VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 370 BY 1 STEP 54 0 ;
COMPONENTS 35 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 2700 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 19000 9450 ) N ;
    - DECAP_0 DECAPx10_ASAP7_75t_L + SOURCE DIST + PLACED ( 500 9450 ) N ;
    - spare_00_nand2 NAND2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 4000 2700 ) N ;
    - spare_00_nor2 NOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 4540 2700 ) N ;
    - spare_00_inv0 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 5080 2700 ) N ;
    - spare_00_inv1 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 5296 2700 ) N ;
    - spare_00_buf BUFx4_ASAP7_75t_L + SOURCE USER + FIXED ( 5512 2700 ) N ;
    - spare_00_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 5890 2700 ) N ;
    - spare_00_aoi21 AOI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 4000 2970 ) FS ;
    - spare_00_oai21 OAI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 4432 2970 ) FS ;
    - spare_00_flop0 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 4864 2970 ) FS ;
    - spare_00_flop1 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 6214 2970 ) FS ;
    - spare_00_tiehi TIEHIx1_ASAP7_75t_L + SOURCE USER + FIXED ( 7564 2970 ) FS ;
    - spare_00_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + FIXED ( 7726 2970 ) FS ;
    - spare_01_nand2 NAND2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 9000 4700 ) N ;
    - spare_01_nor2 NOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 9540 4700 ) N ;
    - spare_01_inv0 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 10080 4700 ) N ;
    - spare_01_inv1 INVx2_ASAP7_75t_L + SOURCE USER + FIXED ( 10296 4700 ) N ;
    - spare_01_buf BUFx4_ASAP7_75t_L + SOURCE USER + FIXED ( 10512 4700 ) N ;
    - spare_01_xor2 XOR2x2_ASAP7_75t_L + SOURCE USER + FIXED ( 10890 4700 ) N ;
    - spare_01_aoi21 AOI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 9000 4970 ) FS ;
    - spare_01_oai21 OAI21x1_ASAP7_75t_L + SOURCE USER + FIXED ( 9432 4970 ) FS ;
    - spare_01_flop0 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 9864 4970 ) FS ;
    - spare_01_flop1 SDFHx1_ASAP7_75t_L + SOURCE USER + FIXED ( 11214 4970 ) FS ;
    - spare_01_tiehi TIEHIx1_ASAP7_75t_L + SOURCE USER + FIXED ( 12564 4970 ) FS ;
    - spare_01_tielo TIELOx1_ASAP7_75t_L + SOURCE USER + FIXED ( 12726 4970 ) FS ;
    - input_scan_en BUFx2_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - scan_in_0_buffer BUFx2_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - scan_out_0_buffer BUFx4_ASAP7_75t_L + PLACED ( 12000 5400 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 2000 540 ) N ;
    - u_reg1 SDFHx1_ASAP7_75t_L + PLACED ( 9000 5400 ) N ;
    - u_gate ICGx1_ASAP7_75t_L + PLACED ( 10000 3240 ) N ;
    - u_reg2 SDFHx1_ASAP7_75t_L + PLACED ( 11000 3510 ) FS ;
    - u_nand NAND2x1_ASAP7_75t_L
      + PLACED ( 8000 8100 ) N ;
END COMPONENTS
PINS 7 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 16000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 1000 0 ) N ;
    - scan_out[0] + NET scan_out[0]_chain + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12000 10000 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 3000 0 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 9000 10000 ) N ;
    - gate_enable + NET gate_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 11000 0 ) N ;
END PINS
NETS 21 ;
    - clk_core ( PIN clk_core ) ( u_reg0 CLK ) ( u_reg1 CLK ) ( u_gate CLK ) ( spare_00_flop0 CLK )
      ( spare_00_flop1 CLK ) ( spare_01_flop0 CLK ) ( spare_01_flop1 CLK ) + USE CLOCK
      + ROUTED M4 ( 10000 0 ) ( * 3100 )
      NEW M3 ( 5500 3100 ) ( 10000 * ) ;
    - gated_clock ( u_gate GCLK ) ( u_reg2 CLK ) + USE CLOCK ;
    - gate_enable ( PIN gate_enable ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( input_scan_en A ) + USE SIGNAL ;
    - scan_enable_tree ( input_scan_en Y ) ( u_reg0 SE ) ( u_reg1 SE ) ( u_reg2 SE ) ( u_gate SE )
      ( spare_00_flop0 SE ) ( spare_00_flop1 SE ) ( spare_01_flop0 SE )
      ( spare_01_flop1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( scan_in_0_buffer A ) + USE SIGNAL ;
    - scan_in_0_chain ( scan_in_0_buffer Y ) ( u_reg0 SI ) + USE SIGNAL ;
    - reg0_q ( u_reg0 QN ) ( spare_00_flop0 SI ) ( u_nand A ) + USE SIGNAL ;
    - spare_00_flop0_scan_out ( spare_00_flop0 QN ) ( spare_00_flop1 SI ) + USE SIGNAL ;
    - spare_00_flop1_scan_out ( spare_00_flop1 QN ) ( u_reg2 SI ) + USE SIGNAL ;
    - reg2_q ( u_reg2 QN ) ( spare_01_flop0 SI ) + USE SIGNAL ;
    - spare_01_flop0_scan_out ( spare_01_flop0 QN ) ( spare_01_flop1 SI ) + USE SIGNAL ;
    - spare_01_flop1_scan_out ( spare_01_flop1 QN ) ( u_reg1 SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_reg0 D ) ( u_nand B ) ( u_reg2 D ) + USE SIGNAL ;
    - nand_y ( u_nand Y ) ( u_reg1 D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( u_reg1 QN ) ( scan_out_0_buffer A ) + USE SIGNAL ;
    - scan_out[0]_chain ( PIN scan_out[0] ) ( scan_out_0_buffer Y ) + USE SIGNAL ;
    - spare_00_high ( spare_00_tiehi H ) ( spare_00_nor2 A ) ( spare_00_nor2 B ) ( spare_00_oai21 A1 )
      ( spare_00_oai21 A2 ) ( spare_00_oai21 B ) ( spare_00_xor2 A ) ( spare_00_xor2 B ) ( spare_00_inv1 A ) + USE SIGNAL ;
    - spare_00_low ( spare_00_tielo L ) ( spare_00_nand2 A ) ( spare_00_nand2 B ) ( spare_00_aoi21 A1 )
      ( spare_00_aoi21 A2 ) ( spare_00_aoi21 B ) ( spare_00_buf A ) ( spare_00_inv0 A ) ( spare_00_flop0 D )
      ( spare_00_flop1 D ) + USE SIGNAL
      + ROUTED M2 ( 4100 2835 ) ( 7800 * )
      NEW M1 ( 4100 2835 ) VIA12
      NEW M1 ( 7800 2835 ) VIA12 ;
    - spare_01_high ( spare_01_tiehi H ) ( spare_01_nor2 A ) ( spare_01_nor2 B ) ( spare_01_oai21 A1 )
      ( spare_01_oai21 A2 ) ( spare_01_oai21 B ) ( spare_01_xor2 A ) ( spare_01_xor2 B ) ( spare_01_inv1 A ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tielo L ) ( spare_01_nand2 A ) ( spare_01_nand2 B ) ( spare_01_aoi21 A1 )
      ( spare_01_aoi21 A2 ) ( spare_01_aoi21 B ) ( spare_01_buf A ) ( spare_01_inv0 A ) ( spare_01_flop0 D )
      ( spare_01_flop1 D ) + USE SIGNAL ;
END NETS
END DESIGN
