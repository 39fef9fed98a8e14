VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pag ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 41 ;
    - chain0_0 SDFHx1_ASAP7_75t_L ;
    - chain10_0 SDFHx1_ASAP7_75t_L ;
    - chain11_0 SDFHx1_ASAP7_75t_L ;
    - chain12_0 SDFHx1_ASAP7_75t_L ;
    - chain13_0 SDFHx1_ASAP7_75t_L ;
    - chain14_0 SDFHx1_ASAP7_75t_L ;
    - chain15_0 SDFHx1_ASAP7_75t_L ;
    - chain16_0 SDFHx1_ASAP7_75t_L ;
    - chain1_0 SDFHx1_ASAP7_75t_L ;
    - chain2_0 SDFHx1_ASAP7_75t_L ;
    - chain3_0 SDFHx1_ASAP7_75t_L ;
    - chain3_1 SDFHx1_ASAP7_75t_L ;
    - chain4_0 SDFHx1_ASAP7_75t_L ;
    - chain5_0 SDFHx2_ASAP7_75t_SL ;
    - chain5_1 SDFHx2_ASAP7_75t_SL ;
    - chain6_0 SDFHx1_ASAP7_75t_L ;
    - chain7_0 SDFHx1_ASAP7_75t_L ;
    - chain8_0 SDFHx1_ASAP7_75t_L ;
    - chain9_0 SDFHx1_ASAP7_75t_L ;
    - clock_gate_0 ICGx2_ASAP7_75t_L ;
    - clock_gate_1 ICGx2_ASAP7_75t_L ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_10 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_11 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_12 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_13 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_14 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_15 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_16 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_8 BUFx2_ASAP7_75t_L ;
    - scan_out_buffer_9 BUFx2_ASAP7_75t_L ;
    - tie_0 TIELOx1_ASAP7_75t_L ;
    - tie_1 TIELOx1_ASAP7_75t_L ;
    - stray_buffer_12 BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 38 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out_net_12 + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 62 ;
    - chain0_0_qn ( scan_out_buffer_0 A ) ( chain0_0 QN ) + USE SIGNAL ;
    - chain10_0_qn ( scan_out_buffer_10 A ) ( chain10_0 QN ) + USE SIGNAL ;
    - chain11_0_qn ( scan_out_buffer_11 A ) ( chain11_0 QN ) + USE SIGNAL ;
    - chain12_0_qn ( scan_out_buffer_12 A ) ( chain12_0 QN ) + USE SIGNAL ;
    - chain13_0_qn ( scan_out_buffer_13 A ) ( chain13_0 QN ) + USE SIGNAL ;
    - chain14_0_qn ( scan_out_buffer_14 A ) ( chain14_0 QN ) + USE SIGNAL ;
    - chain15_0_qn ( scan_out_buffer_15 A ) ( chain15_0 QN ) + USE SIGNAL ;
    - chain16_0_qn ( scan_out_buffer_16 A ) ( chain16_0 QN ) + USE SIGNAL ;
    - chain1_0_qn ( scan_out_buffer_1 A ) ( chain1_0 QN ) + USE SIGNAL ;
    - chain2_0_qn ( scan_out_buffer_2 A ) ( chain2_0 QN ) + USE SIGNAL ;
    - chain3_0_qn ( chain3_0 QN ) + USE SIGNAL ;
    - chain3_1_qn ( scan_out_buffer_3 A ) ( chain3_1 QN ) + USE SIGNAL ;
    - chain4_0_qn ( scan_out_buffer_4 A ) ( chain4_0 QN ) + USE SIGNAL ;
    - chain5_0_qn ( chain5_1 SI ) ( chain5_0 QN ) + USE SIGNAL ;
    - chain5_1_qn ( scan_out_buffer_5 A ) ( chain5_1 QN ) + USE SIGNAL ;
    - chain6_0_qn ( scan_out_buffer_6 A ) ( chain6_0 QN ) + USE SIGNAL ;
    - chain7_0_qn ( scan_out_buffer_7 A ) ( chain7_0 QN ) + USE SIGNAL ;
    - chain8_0_qn ( scan_out_buffer_8 A ) ( chain8_0 QN ) + USE SIGNAL ;
    - chain9_0_qn ( scan_out_buffer_9 A ) ( chain9_0 QN ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_gate_1 CLK ) ( clock_gate_0 CLK ) ( chain8_0 CLK ) ( chain7_0 CLK ) ( chain6_0 CLK ) ( chain5_1 CLK )
      ( chain5_0 CLK ) ( chain4_0 CLK ) ( chain3_1 CLK ) ( chain3_0 CLK ) ( chain2_0 CLK ) ( chain1_0 CLK ) ( chain16_0 CLK ) ( chain15_0 CLK )
      ( chain14_0 CLK ) ( chain13_0 CLK ) ( chain12_0 CLK ) ( chain11_0 CLK ) ( chain10_0 CLK ) + USE SIGNAL ;
    - data ( PIN data ) ( chain9_0 D ) ( chain8_0 D ) ( chain7_0 D ) ( chain6_0 D ) ( chain5_1 D ) ( chain5_0 D )
      ( chain4_0 D ) ( chain3_1 D ) ( chain3_0 D ) ( chain2_0 D ) ( chain1_0 D ) ( chain16_0 D ) ( chain15_0 D ) ( chain14_0 D )
      ( chain13_0 D ) ( chain12_0 D ) ( chain11_0 D ) ( chain10_0 D ) ( chain0_0 D ) + USE SIGNAL ;
    - gated_clk ( clock_gate_0 GCLK ) ( chain0_0 CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clock_gate_0 SE ) ( chain9_0 SE ) ( chain8_0 SE ) ( chain7_0 SE ) ( chain6_0 SE ) ( chain5_1 SE )
      ( chain5_0 SE ) ( chain4_0 SE ) ( chain3_1 SE ) ( chain3_0 SE ) ( chain2_0 SE ) ( chain1_0 SE ) ( chain16_0 SE ) ( chain15_0 SE )
      ( chain14_0 SE ) ( chain13_0 SE ) ( chain12_0 SE ) ( chain11_0 SE ) ( chain10_0 SE ) ( chain0_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_0 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_0 SI ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_0 SI ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_0 SI ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_0 SI ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_0 SI ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_0 SI ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( chain16_0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_0 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_0 SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_1 SI ) ( chain3_0 SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_0 SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_0 SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_0 SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_0 SI ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_0 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_buffer_0 Y ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( scan_out_buffer_10 Y ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( scan_out_buffer_11 Y ) + USE SIGNAL ;
    - scan_out_net_12 ( PIN scan_out[12] ) ( scan_out_buffer_12 Y ) + USE SIGNAL ;
    - scan_out[12] ( stray_buffer_12 Y ) + USE SIGNAL ;
    - stray_tie_12 ( tie_1 L ) ( stray_buffer_12 A ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( scan_out_buffer_13 Y ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( scan_out_buffer_14 Y ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( scan_out_buffer_15 Y ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( scan_out_buffer_16 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( scan_out_buffer_1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( scan_out_buffer_2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( scan_out_buffer_3 Y ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( scan_out_buffer_4 Y ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( scan_out_buffer_5 Y ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( scan_out_buffer_6 Y ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( scan_out_buffer_7 Y ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( scan_out_buffer_8 Y ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( scan_out_buffer_9 Y ) + USE SIGNAL ;
    - stopped_clk ( clock_gate_1 GCLK ) ( chain9_0 CLK ) + USE SIGNAL ;
    - tie_low ( tie_0 L ) ( clock_gate_1 SE ) ( clock_gate_1 ENA ) ( clock_gate_0 ENA ) + USE SIGNAL ;
END NETS
END DESIGN
