# Bad input for scripts/check_layout_targets.tcl, with layout_bad.v as its
# netlist. It misses every target: a square core that the netlist's one
# macro would overfill, two pins on the wrong edge, three of four cells in
# SLVT, a supply strap, a pin, a wire and a via pad on reserved M7 tracks (beside
# legal shapes on the next track), and M6 straps over a quarter of the tracks.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isernia ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 20160 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 294 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 294 BY 1 STEP 54 0 ;

TRACKS X 16 DO 315 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 315 STEP 64 LAYER M7 ;
TRACKS X 12 DO 420 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 315 STEP 64 LAYER M6 ;
TRACKS X 12 DO 420 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 420 STEP 48 LAYER M5 ;
TRACKS X 9 DO 560 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 420 STEP 48 LAYER M4 ;
TRACKS X 9 DO 560 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 560 STEP 36 LAYER M3 ;
TRACKS X 9 DO 560 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 560 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 560 STEP 36 LAYER M1 ;

COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_SL + PLACED ( 2700 2160 ) N ;
    - u_b BUFx2_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_c NAND2xp5_ASAP7_75t_SL + PLACED ( 3780 2160 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
END COMPONENTS

PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M7 ( -16 0 ) ( 16 15660 ) + FIXED ( 3856 2160 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M7 ( -16 0 ) ( 16 15660 ) + FIXED ( 3920 2160 ) N ;
    - s_probe_tvalid + NET s_probe_tvalid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 19960 5004 ) N ;
    - m_result_tvalid + NET m_result_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( 0 -12 ) ( 200 12 ) + PLACED ( 19960 9996 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 6012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 200 ) + PLACED ( 8028 19960 ) N ;
END PINS

SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 3856 2160 ) ( 3856 17820 )
      NEW M6 544 + SHAPE STRIPE ( 2160 2800 ) ( 18036 2800 )
      NEW M6 544 + SHAPE STRIPE ( 2160 4960 ) ( 18036 4960 )
      NEW M6 544 + SHAPE STRIPE ( 2160 7120 ) ( 18036 7120 )
      NEW M6 544 + SHAPE STRIPE ( 2160 9280 ) ( 18036 9280 )
      NEW M6 544 + SHAPE STRIPE ( 2160 11440 ) ( 18036 11440 )
      NEW M6 544 + SHAPE STRIPE ( 2160 13600 ) ( 18036 13600 )
      NEW M6 544 + SHAPE STRIPE ( 2160 15760 ) ( 18036 15760 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 32 + SHAPE STRIPE ( 3920 2160 ) ( 3920 17820 )
      NEW M6 544 + SHAPE STRIPE ( 2160 3880 ) ( 18036 3880 )
      NEW M6 544 + SHAPE STRIPE ( 2160 6040 ) ( 18036 6040 )
      NEW M6 544 + SHAPE STRIPE ( 2160 8200 ) ( 18036 8200 )
      NEW M6 544 + SHAPE STRIPE ( 2160 10360 ) ( 18036 10360 )
      NEW M6 544 + SHAPE STRIPE ( 2160 12520 ) ( 18036 12520 )
      NEW M6 544 + SHAPE STRIPE ( 2160 14680 ) ( 18036 14680 )
      NEW M6 544 + SHAPE STRIPE ( 2160 16840 ) ( 18036 16840 ) ;
END SPECIALNETS

NETS 5 ;
    - s_probe_tvalid ( PIN s_probe_tvalid ) ( u_a A ) + USE SIGNAL ;
    - m_result_tvalid ( PIN m_result_tvalid ) ( u_b Y ) + USE SIGNAL ;
    - ring_in_valid ( PIN ring_in_valid ) ( u_c A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_c B ) + USE SIGNAL ;
    - n1 ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED M6 ( 5000 6544 ) ( 8848 * ) VIA67
      NEW M7 ( 8848 6544 ) ( * 9000 )
      NEW M7 ( 8912 9000 ) ( * 12000 ) ;
END NETS

END DESIGN
