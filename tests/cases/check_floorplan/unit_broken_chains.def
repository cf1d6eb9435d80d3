# ============================================================================
# unit_broken_chains.def  Unit with faulty scan chains and a closed gate
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110808 104220 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2012 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2012 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_bank_sram0.u_mem fakeram_256x64 + FIXED ( 1080 61140 ) FN ;
    - u_bank_sram1.u_mem fakeram_256x64 + FIXED ( 27800 61140 ) N ;
    - u_bank_sram2.u_mem fakeram_256x64 + FIXED ( 44520 61140 ) FN ;
    - u_bank_sram3.u_mem fakeram_256x64 + FIXED ( 71240 61140 ) N ;
    - u_coef_sram.u_mem fakeram_256x64 + FIXED ( 87960 61140 ) FN ;
    - u_task_queue.head$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - u_done.u_ack_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - u_done.u_ack_sync.stage2$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 10000 1080 ) N ;
    - u_mac.sum$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 14000 1080 ) N ;
    - u_mac.spare$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 18000 1080 ) N ;
    - clockgate$_1 ICGx2_ASAP7_75t_L + PLACED ( 22000 1080 ) N ;
    - tie_low TIELOx1_ASAP7_75t_L + PLACED ( 26000 1080 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 55404 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 42 ) N ;
    - gated_clk_load + NET gated_clk + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 34000 42 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 35000 42 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( u_task_queue.head$_DFF_P_ CLK ) ( u_done.u_ack_sync.stage1$_DFF_P_ CLK )
      ( u_done.u_ack_sync.stage2$_DFF_P_ CLK ) ( u_mac.sum$_DFF_P_ CLK ) ( u_mac.spare$_DFF_P_ CLK )
      ( clockgate$_1 CLK ) ;
    - scan_en ( PIN scan_en ) ( u_task_queue.head$_DFF_P_ SE ) ( u_done.u_ack_sync.stage1$_DFF_P_ SE )
      ( u_done.u_ack_sync.stage2$_DFF_P_ SE ) ( u_mac.sum$_DFF_P_ SE ) ( u_mac.spare$_DFF_P_ SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_task_queue.head$_DFF_P_ SI ) ;
    - head_q ( u_task_queue.head$_DFF_P_ QN ) ( u_done.u_ack_sync.stage1$_DFF_P_ SI ) ;
    - ack_meta ( u_done.u_ack_sync.stage1$_DFF_P_ QN ) ( u_done.u_ack_sync.stage2$_DFF_P_ D )
      ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_mac.sum$_DFF_P_ SI ) ;
    - sum_q ( u_mac.sum$_DFF_P_ QN ) ( PIN scan_out[1] ) ( u_done.u_ack_sync.stage2$_DFF_P_ SI ) ;
    - ack_q ( u_done.u_ack_sync.stage2$_DFF_P_ QN ) ;
    - tie_low_net ( tie_low L ) ( clockgate$_1 SE ) ;
    - enable ( PIN enable ) ( clockgate$_1 ENA ) ;
    - gated_clk ( clockgate$_1 GCLK ) ( PIN gated_clk_load ) ;
    - spare_q ( u_mac.spare$_DFF_P_ QN ) ;
END NETS
END DESIGN
