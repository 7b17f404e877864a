VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN feltre_sgc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 445616 342600 ) ;
ROW ROW_0 asap7sc7p5t 197856 1080 N DO 925 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 197856 1350 FS DO 925 BY 1 STEP 54 0 ;
TRACKS X 12 DO 9284 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 7138 STEP 48 LAYER M5 ;
GCELLGRID X 0 DO 781 STEP 570 ;
GCELLGRID Y 0 DO 601 STEP 570 ;
VIAS 1 ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
END VIAS
COMPONENTS 7 ;
    - FILLER_0_3646 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 197964 1080 ) N ;
    - clk_trunk_end_u_part0 BUFx12f_ASAP7_75t_SL + PLACED ( 204984 43470 ) FS ;
    - u_merge.rsp_valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 222696 54000 ) N ;
    - u_part0 sgc_partition + FIXED ( 6000 10368 ) FN ;
    - u_part1 sgc_partition + FIXED ( 247808 10368 ) N ;
    - u_part2 sgc_partition + FIXED ( 6000 177216 ) N ;
    - u_part3 sgc_partition + FIXED ( 247808 177216 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -300 -170109 ) ( 300 170109 )
        + LAYER M9 ( -4300 -170109 ) ( -3700 170109 )
        + FIXED ( 443880 171180 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -300 -170154 ) ( 300 170155 )
        + LAYER M9 ( -4300 -170154 ) ( -3700 170155 )
        + FIXED ( 442080 171225 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 222828 42 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 202476 42 ) N ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 199308 342558 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 223212 42 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M1 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M2 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M3 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M4 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M5 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M6 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - LAYER M7 RECT ( 207792 99090 ) ( 237816 129330 ) ;
    - PLACEMENT RECT ( 207792 99090 ) ( 237816 129330 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M9 600 + SHAPE STRIPE ( 443880 1071 ) ( * 341289 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M9 600 + SHAPE STRIPE ( 442080 1071 ) ( * 341380 ) ;
END SPECIALNETS
NETS 1 ;
    - rsp_valid ( PIN rsp_valid ) ( u_merge.rsp_valid$_DFF_P_ QN ) + USE SIGNAL
      + ROUTED M4 ( 223212 60 ) RECT ( 11 -12 61 12 )
      NEW M4 ( 223212 60 ) VIA45
      NEW M5 ( 223212 60 ) ( * 12 ) ;
END NETS
END DESIGN
