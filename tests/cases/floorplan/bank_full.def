VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 79920 45360 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 200 BY 2 STEP 54 270 ;
COMPONENTS 25 ;
    - u_pipe.memories\[0\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 6210 11220 ) N ;
    - u_pipe.memories\[1\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 25920 11220 ) N ;
    - u_pipe.memories\[2\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 45630 11220 ) N ;
    - u_pipe.memories\[3\].u_sram.u_macro fakeregfile_128x64 + FIXED ( 65340 11220 ) N ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 39960 1080 ) N ;
    - clock_gate ICGx1_ASAP7_75t_R + PLACED ( 39960 1620 ) N ;
    - chain_inverter INVx1_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - scan_tie TIELOx1_ASAP7_75t_R + PLACED ( 36000 2700 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
    - out_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 31080 540 ) N ;
    - out_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 31080 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 32160 540 ) N ;
    - out_buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 32160 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 33240 540 ) N ;
    - out_buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 33240 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 34320 540 ) N ;
    - out_buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 34320 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 35400 540 ) N ;
    - out_buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 35400 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 36480 540 ) N ;
    - out_buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 36480 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 37560 540 ) N ;
    - out_buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 37560 1080 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 30000 3240 ) N ;
END COMPONENTS
PINS 26 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39960 20000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39528 96 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39672 96 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 39816 96 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 40104 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 37800 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41000 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 37944 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41144 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38088 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41288 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38232 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41432 96 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38376 96 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41576 96 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38520 96 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41720 96 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38664 96 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 41864 96 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 38808 96 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 42008 96 ) N ;
    - in_data[0] + NET in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10368 96 ) N ;
    - out_mask[0] + NET out_mask[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 10512 96 ) N ;
    - in_data[64] + NET in_data[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 30096 96 ) N ;
    - out_data[191] + NET out_data[191] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 49824 96 ) N ;
    - in_mask[7] + NET in_mask[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 69504 96 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 540 540 ) ( 79380 540 )
      NEW M6 288 + SHAPE STRIPE ( 540 20000 ) ( 79380 20000 ) ;
END SPECIALNETS
NETS 31 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_root ( clock_buffer Y ) ( flop_0 CLK ) ( flop_8 CLK ) ( clock_gate CLK ) + USE SIGNAL ;
    - clock_gated ( clock_gate GCLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( clock_gate SE ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( clock_gate ENA ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_1 ( flop_0 QN ) ( chain_inverter A ) + USE SIGNAL ;
    - chain_0_2 ( chain_inverter Y ) ( flop_8 SI ) + USE SIGNAL ;
    - chain_0_3 ( flop_8 QN ) ( out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_1_1 ( flop_1 QN ) ( out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_2_1 ( flop_2 QN ) ( out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - chain_3_1 ( flop_3 QN ) ( out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_4_1 ( flop_4 QN ) ( out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_5_1 ( flop_5 QN ) ( out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - chain_6_1 ( flop_6 QN ) ( out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_7_1 ( flop_7 QN ) ( out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
END NETS
END DESIGN
