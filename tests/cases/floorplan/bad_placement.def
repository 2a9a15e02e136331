VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rajang_pcon ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 104320 104320 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1850 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1850 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 101890 N DO 1850 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_rs_dec\/u_cw_buf0\/g_128x64.u_macro fakeram7_128x64 + FIXED ( 7160 40000 ) S ;
    - u_rs_dec\/u_hold_buf BUFx2_ASAP7_75t_L + PLACED ( 24500 45090 ) N ;
    - u_clk_rst\/u_frl_scan\/u_mux AO22x2_ASAP7_75t_L + PLACED ( 50000 80190 ) N ;
    - u_clk_rst\/u_core_scan\/u_mux AO22x2_ASAP7_75t_L + PLACED ( 60000 80190 ) N ;
    - u_frl_rx\/lane_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 60210 ) N ;
    - u_frl_fifo\/u_wptr_sync\/stage1_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 40000 60210 ) N ;
    - u_rs_dec\/syndrome_q\[0\] SDFHx1_ASAP7_75t_L + PLACED ( 70000 60210 ) N ;
    - u_scan_in_and_0 AND2x2_ASAP7_75t_L + PLACED ( 30000 95040 ) N ;
    - u_scan_out_and_0 AND2x2_ASAP7_75t_L + PLACED ( 80000 95040 ) N ;
END COMPONENTS
PINS 7 ;
    - frl_rx_data[0] + NET frl_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 104296 30000 ) N ;
    - dp_tx_data[0] + NET dp_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -24 -12 ) ( 24 12 ) + PLACED ( 104296 50000 ) N ;
    - frl_clk + NET frl_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 90000 104296 ) N ;
    - core_clk_full + NET core_clk_full + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 70000 104296 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 30000 104296 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M9 ( -40 -40 ) ( 40 40 ) + PLACED ( 80000 104280 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -24 ) ( 12 24 ) + PLACED ( 104296 90000 ) N ;
END PINS
NETS 12 ;
    - frl_rx_data[0] ( PIN frl_rx_data[0] ) ( u_frl_rx\/lane_q\[0\] D ) + USE SIGNAL ;
    - dp_tx_data[0] ( PIN dp_tx_data[0] ) ( u_rs_dec\/syndrome_q\[0\] QN ) ( u_rs_dec\/u_hold_buf A ) ( u_frl_rx\/lane_q\[0\] SI ) + USE SIGNAL ;
    - frl_clk ( PIN frl_clk ) ( u_clk_rst\/u_frl_scan\/u_mux A1 ) + USE SIGNAL ;
    - core_clk_full ( PIN core_clk_full ) ( u_clk_rst\/u_core_scan\/u_mux A1 ) + USE SIGNAL ;
    - frl_domain_clk ( u_clk_rst\/u_frl_scan\/u_mux Y ) ( u_frl_rx\/lane_q\[0\] CLK ) ( u_frl_fifo\/u_wptr_sync\/stage1_q\[0\] CLK ) + USE SIGNAL ;
    - core_domain_clk ( u_clk_rst\/u_core_scan\/u_mux Y ) ( u_rs_dec\/syndrome_q\[0\] CLK ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) ( u_scan_in_and_0 A ) ( u_scan_out_and_0 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan_in_and_0 B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan_out_and_0 Y ) + USE SIGNAL ;
    - chain_head ( u_scan_in_and_0 Y ) ( u_rs_dec\/syndrome_q\[0\] SI ) + USE SIGNAL ;
    - chain_link ( u_frl_rx\/lane_q\[0\] QN ) ( u_frl_fifo\/u_wptr_sync\/stage1_q\[0\] SI ) + USE SIGNAL ;
    - chain_tail ( u_frl_fifo\/u_wptr_sync\/stage1_q\[0\] QN ) ( u_scan_out_and_0 B ) ( u_rs_dec\/u_cw_buf0\/g_128x64.u_macro addr_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
