VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 341712 170910 ) ;
ROW ROW_0 asap7sc7p5t 0 61560 N DO 4800 BY 177 STEP 54 270 ;
COMPONENTS 21 ;
    - u_bank0 rcu_bank + FIXED ( 0 110430 ) N ;
    - u_bank1 rcu_bank + FIXED ( 176688 110430 ) N ;
    - u_bank2 rcu_bank + FIXED ( 0 0 ) FS ;
    - u_bank3 rcu_bank + FIXED ( 176688 0 ) FS ;
    - u_drain.fifo\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 270270 71550 ) N ;
    - u_drain.fifo\[1\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 278630 71550 ) FN ;
    - u_drain.fifo\[2\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 305990 71550 ) N ;
    - u_drain.fifo\[3\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 314350 71550 ) FN ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 10000 70000 ) N ;
    - aclk_gate ICGx1_ASAP7_75t_R + PLACED ( 170000 100000 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 150000 85050 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 151080 85050 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 152160 85050 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 153240 85050 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 154320 85050 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 155400 85050 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 156480 85050 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 157560 85050 ) N ;
    - aclk_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 170000 100440 ) N ;
    - aclk_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 171080 100440 ) N ;
    - chain_0_gate AND2x2_ASAP7_75t_R + PLACED ( 158640 85050 ) N ;
END COMPONENTS
PINS 28 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 80000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 80432 ) N ;
    - req0_valid + NET req0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 81000 ) N ;
    - probe_addr[3] + NET probe_addr[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 96 82000 ) N ;
    - drain_valid + NET drain_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 341616 85000 ) N ;
    - drain_data[5] + NET drain_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -96 -12 ) ( 96 12 )
        + FIXED ( 341616 86000 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 168000 170814 ) N ;
    - aclk + NET aclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 168432 170814 ) N ;
    - arst_n + NET arst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 168864 170814 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 166000 96 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 166432 96 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 170464 96 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 166864 96 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 170896 96 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 167296 96 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 171328 96 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 167728 96 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 171760 96 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 168160 96 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 172192 96 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 168592 96 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 172624 96 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 169024 96 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 173056 96 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 169456 96 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 173488 96 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 169888 96 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
        + FIXED ( 173920 96 ) N ;
END PINS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 165024 0 ) ( 176688 60480 ) ;
    - PLACEMENT RECT ( 165024 110430 ) ( 176688 170910 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 170910 )
      NEW M8 1600 + SHAPE STRIPE ( 0 30000 ) ( 341712 30000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 170910 )
      NEW M8 1600 + SHAPE STRIPE ( 0 50000 ) ( 341712 50000 ) ;
END SPECIALNETS
NETS 57 ;
    - clk ( PIN clk ) ( clock_buffer A ) + USE SIGNAL ;
    - clock_root ( clock_buffer Y ) ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( u_bank0 clk ) ( u_bank1 clk ) ( u_bank2 clk ) ( u_bank3 clk ) + USE SIGNAL ;
    - aclk ( PIN aclk ) ( aclk_gate CLK ) + USE SIGNAL ;
    - aclk_gated ( aclk_gate GCLK ) ( aclk_flop_0 CLK ) ( aclk_flop_1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( aclk_gate SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0_top ( flop_0 QN ) ( chain_0_gate A ) + USE SIGNAL ;
    - chain_0_gated ( chain_0_gate Y ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - chain_0_u_bank0 ( u_bank0 scan_out[0] ) ( u_bank1 scan_in[0] ) + USE SIGNAL ;
    - chain_0_u_bank1 ( u_bank1 scan_out[0] ) ( u_bank2 scan_in[0] ) + USE SIGNAL ;
    - chain_0_u_bank2 ( u_bank2 scan_out[0] ) ( u_bank3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_bank3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_1_top ( flop_1 QN ) ( u_bank0 scan_in[1] ) + USE SIGNAL ;
    - chain_1_u_bank0 ( u_bank0 scan_out[1] ) ( u_bank1 scan_in[1] ) + USE SIGNAL ;
    - chain_1_u_bank1 ( u_bank1 scan_out[1] ) ( u_bank2 scan_in[1] ) + USE SIGNAL ;
    - chain_1_u_bank2 ( u_bank2 scan_out[1] ) ( u_bank3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank3 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_2_top ( flop_2 QN ) ( u_bank0 scan_in[2] ) + USE SIGNAL ;
    - chain_2_u_bank0 ( u_bank0 scan_out[2] ) ( u_bank1 scan_in[2] ) + USE SIGNAL ;
    - chain_2_u_bank1 ( u_bank1 scan_out[2] ) ( u_bank2 scan_in[2] ) + USE SIGNAL ;
    - chain_2_u_bank2 ( u_bank2 scan_out[2] ) ( u_bank3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_bank3 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - chain_3_top ( flop_3 QN ) ( u_bank0 scan_in[3] ) + USE SIGNAL ;
    - chain_3_u_bank0 ( u_bank0 scan_out[3] ) ( u_bank1 scan_in[3] ) + USE SIGNAL ;
    - chain_3_u_bank1 ( u_bank1 scan_out[3] ) ( u_bank2 scan_in[3] ) + USE SIGNAL ;
    - chain_3_u_bank2 ( u_bank2 scan_out[3] ) ( u_bank3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( u_bank3 scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_4_top ( flop_4 QN ) ( u_bank0 scan_in[4] ) + USE SIGNAL ;
    - chain_4_u_bank0 ( u_bank0 scan_out[4] ) ( u_bank1 scan_in[4] ) + USE SIGNAL ;
    - chain_4_u_bank1 ( u_bank1 scan_out[4] ) ( u_bank2 scan_in[4] ) + USE SIGNAL ;
    - chain_4_u_bank2 ( u_bank2 scan_out[4] ) ( u_bank3 scan_in[4] ) + USE SIGNAL ;
    - scan_out[4] ( u_bank3 scan_out[4] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_5_top ( flop_5 QN ) ( u_bank0 scan_in[5] ) + USE SIGNAL ;
    - chain_5_u_bank0 ( u_bank0 scan_out[5] ) ( u_bank1 scan_in[5] ) + USE SIGNAL ;
    - chain_5_u_bank1 ( u_bank1 scan_out[5] ) ( u_bank2 scan_in[5] ) + USE SIGNAL ;
    - chain_5_u_bank2 ( u_bank2 scan_out[5] ) ( u_bank3 scan_in[5] ) + USE SIGNAL ;
    - scan_out[5] ( u_bank3 scan_out[5] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - chain_6_top ( flop_6 QN ) ( u_bank0 scan_in[6] ) + USE SIGNAL ;
    - chain_6_u_bank0 ( u_bank0 scan_out[6] ) ( u_bank1 scan_in[6] ) + USE SIGNAL ;
    - chain_6_u_bank1 ( u_bank1 scan_out[6] ) ( u_bank2 scan_in[6] ) + USE SIGNAL ;
    - chain_6_u_bank2 ( u_bank2 scan_out[6] ) ( u_bank3 scan_in[6] ) + USE SIGNAL ;
    - scan_out[6] ( u_bank3 scan_out[6] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_7_top ( flop_7 QN ) ( u_bank0 scan_in[7] ) + USE SIGNAL ;
    - chain_7_u_bank0 ( u_bank0 scan_out[7] ) ( u_bank1 scan_in[7] ) + USE SIGNAL ;
    - chain_7_u_bank1 ( u_bank1 scan_out[7] ) ( u_bank2 scan_in[7] ) + USE SIGNAL ;
    - chain_7_u_bank2 ( u_bank2 scan_out[7] ) ( u_bank3 scan_in[7] ) + USE SIGNAL ;
    - scan_out[7] ( u_bank3 scan_out[7] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( aclk_flop_0 SI ) ( chain_0_gate B ) + USE SIGNAL ;
    - chain_8_0 ( aclk_flop_0 QN ) ( aclk_flop_1 SI ) + USE SIGNAL ;
    - scan_out[8] ( aclk_flop_1 QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
