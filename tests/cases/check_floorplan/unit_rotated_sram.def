# ============================================================================
# unit_rotated_sram.def  Unit placement with a rotated SRAM, north pin
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_unit ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 116370 116640 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2115 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2115 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_bank_sram0.u_mem fakeram_256x64 + FIXED ( 1080 73536 ) FN ;
    - u_bank_sram1.u_mem fakeram_256x64 + FIXED ( 27800 73536 ) N ;
    - u_bank_sram2.u_mem fakeram_256x64 + FIXED ( 44520 73536 ) FN ;
    - u_bank_sram3.u_mem fakeram_256x64 + FIXED ( 71240 73536 ) N ;
    - u_coef_sram.u_mem fakeram_256x64 + FIXED ( 87960 73536 ) E ;
    - task_q_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 1080 ) N ;
    - data_q_reg SDFHx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - buffer_a BUFx2_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 58188 42 ) N ;
    - task_valid + NET task_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 116598 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 31000 42 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( task_q_reg CLK ) ( data_q_reg CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( data_q_reg SI ) ;
    - data_q ( data_q_reg QN ) ( buffer_a A ) ;
    - scan_out[0] ( buffer_a Y ) ( PIN scan_out[0] ) ;
END NETS
END DESIGN
