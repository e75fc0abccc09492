VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN schedar_hje ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 380970 96930 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - g_tag_bank\[0\].u_tag_ram.u_macro fakeram_256x128 + FIXED ( 43890 11850 ) FN + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[0\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 111170 11850 ) N + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[1\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 111170 53850 ) N + HALO 1080 1080 1080 1080 ;
    - g_tag_bank\[1\].u_tag_ram.u_macro fakeram_256x128 + FIXED ( 127890 11850 ) FN + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[2\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 195170 11850 ) N + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[3\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 195170 53850 ) N + HALO 1080 1080 1080 1080 ;
    - g_tag_bank\[3\].u_tag_ram.u_macro fakeram_256x128 + FIXED ( 211890 11850 ) FN + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[6\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 279170 11850 ) N + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[7\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 279170 53850 ) N + HALO 1080 1080 1080 1080 ;
    - g_tag_bank\[2\].u_tag_ram.u_macro fakeram_256x128 + FIXED ( 295890 11850 ) N + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[4\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 363170 11850 ) N + HALO 1080 1080 1080 1080 ;
    - g_key_bank\[5\].u_key_ram.u_macro fakeram_256x64 + FIXED ( 363170 53850 ) N + HALO 1080 1080 1080 1080 ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 20000 40000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 21000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 48000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 10000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 11000 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 96930 ) N ;
    - m_axis_tdata[5] + NET m_axis_tdata[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 0 30000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 5000 1080 ) ( 5000 95850 )
      NEW M9 1600 + SHAPE STRIPE ( 21000 1080 ) ( 21000 95850 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 13000 1080 ) ( 13000 95850 )
      NEW M9 1600 + SHAPE STRIPE ( 29000 1080 ) ( 29000 95850 ) ;
END SPECIALNETS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( flop_a CLK ) ( flop_b CLK ) ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ( flop_b D ) ;
    - scan_out\[0\] ( PIN scan_out[0] ) ( flop_b QN ) ( flop_a D ) ;
    - s_axis_tdata\[0\] ( PIN s_axis_tdata[0] ) ;
    - m_axis_tdata\[5\] ( PIN m_axis_tdata[5] ) ;
END NETS
END DESIGN
