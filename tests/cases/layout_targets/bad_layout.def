VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rajang_pcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 662 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 662 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_frl_rx\/lane_q\[0\] SDFHx1_ASAP7_75t_SL + PLACED ( 4000 2160 ) N ;
    - u_frl_rx\/_001_ NAND2x1_ASAP7_75t_SL + PLACED ( 8000 2160 ) N ;
    - u_encoder\/_002_ XOR2x1_ASAP7_75t_SL + PLACED ( 12000 2160 ) N ;
    - u_encoder\/out_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 16000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - frl_rx_data[0] + NET frl_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 39976 20000 ) N ;
    - dp_tx_data[0] + NET dp_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 39976 30000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 20000 39976 ) N ;
END PINS
NETS 3 ;
    - frl_rx_data[0] ( PIN frl_rx_data[0] ) ( u_frl_rx\/lane_q\[0\] D ) + USE SIGNAL ;
    - dp_tx_data[0] ( PIN dp_tx_data[0] ) ( u_encoder\/out_q\[0\] QN ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) ( u_frl_rx\/_001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
