VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 14 ;
    - input0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 6000 1080 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 6000 3240 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 2000 3240 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 9000 4320 ) N ;
    - early_trunk_0 BUFx16f_ASAP7_75t_L + PLACED ( 1000 5400 ) N ;
    - clkbuf_leaf_0_clk BUFx8_ASAP7_75t_L + PLACED ( 5000 5400 ) N ;
    - u_return.in_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - u_return.centre_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_ingress.head_tag\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_regs.counter\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 11000 4320 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - bret_data[0] + NET bret_data[0] + DIRECTION INPUT + USE SIGNAL ;
    - m2s_req[11] + NET m2s_req[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[160] + NET scan_in[160] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( early_trunk_0 A ) ( clkbuf_leaf_0_clk A ) + USE CLOCK ;
    - early_trunk_0_clk ( early_trunk_0 Y ) ( u_return.in_data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_leaf_0_clk ( clkbuf_leaf_0_clk Y ) ( u_return.centre_data\[0\]$_DFF_P_ CLK )
      ( u_ingress.head_tag\[0\]$_DFF_P_ CLK ) ( u_regs.counter\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - bret_data[0] ( PIN bret_data[0] ) ( input0 A ) + USE SIGNAL ;
    - net1 ( input0 Y ) ( hold1 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( u_return.in_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - m2s_req[11] ( PIN m2s_req[11] ) ( hold3 A ) + USE SIGNAL ;
    - net4 ( hold3 Y ) ( u_ingress.head_tag\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net5 ( u_return.in_data\[0\]$_DFF_P_ QN ) ( hold4 A ) + USE SIGNAL ;
    - net6 ( hold4 Y ) ( u_return.centre_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - scan_in[160] ( PIN scan_in[160] ) ( hold6 A ) + USE SIGNAL ;
    - net7 ( hold6 Y ) ( u_ingress.head_tag\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net8 ( u_ingress.head_tag\[0\]$_DFF_P_ QN ) ( hold5 A ) ( hold7 A ) + USE SIGNAL ;
    - net9 ( hold5 Y ) ( u_return.centre_data\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net10 ( hold7 Y ) ( u_regs.counter\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
