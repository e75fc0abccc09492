VERSION 5.8 ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
TRACKS X 36 DO 278 STEP 144 LAYER M3 ;
TRACKS Y 36 DO 278 STEP 144 LAYER M3 ;
TRACKS X 36 DO 278 STEP 144 LAYER M4 ;
TRACKS Y 48 DO 208 STEP 192 LAYER M4 ;
TRACKS X 48 DO 208 STEP 192 LAYER M5 ;
TRACKS Y 48 DO 208 STEP 192 LAYER M5 ;
TRACKS X 48 DO 208 STEP 192 LAYER M6 ;
TRACKS Y 64 DO 156 STEP 256 LAYER M6 ;
COMPONENTS 5 ;
    - u_root BUFx12f_ASAP7_75t_SL + PLACED ( 1000 1000 ) N ;
    - u_leaf BUFx4_ASAP7_75t_SL + PLACED ( 20000 1000 ) N ;
    - u_first SDFHx1_ASAP7_75t_L + PLACED ( 21000 2000 ) N ;
    - u_second SDFHx1_ASAP7_75t_L + PLACED ( 22000 2000 ) N ;
    - u_third SDFHx1_ASAP7_75t_L + PLACED ( 23000 2000 ) N ;
END COMPONENTS
NETS 2 ;
    - clknet_trunk ( u_root Y ) ( u_leaf A ) + USE CLOCK
      + ROUTED M6 ( 1000 1000 ) ( 12000 * )
      NEW M3 ( 12000 1000 ) ( * 9000 )
      NEW M6 ( 12000 9000 ) ( 20000 * ) ;
    - clknet_leaf ( u_leaf Y ) ( u_first CLK ) ( u_second CLK ) ( u_third CLK ) + USE CLOCK
      + ROUTED M2 ( 20000 1000 ) ( 23000 * ) ;
END NETS
END DESIGN
