VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violet_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 7200 ) ;
COMPONENTS 16 ;
    - port_buffer0 BUFx2_ASAP7_75t_R + PLACED ( 4860 6480 ) N ;
    - port_buffer1 BUFx2_ASAP7_75t_R + PLACED ( 5184 6480 ) N ;
    - u_ft.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 6210 ) FS ;
    - u_ft.stage1\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5670 6210 ) FS ;
    - u_ft._01_ INVx1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - u_ft._02_ INVx1_ASAP7_75t_R + PLACED ( 5184 3780 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 5184 3510 ) FS ;
    - u_ft.stage2\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 4320 810 ) N ;
    - u_ft.stage2\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5670 810 ) N ;
    - u_ft._03_ BUFx2_ASAP7_75t_R + PLACED ( 4860 540 ) FS ;
    - u_ft._04_ INVx1_ASAP7_75t_R + PLACED ( 5184 540 ) FS ;
    - port_buffer2 BUFx2_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - port_buffer3 BUFx2_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - scan_gate NAND2xp5_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - ready_reg SDFHx1_ASAP7_75t_L + PLACED ( 540 3780 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 6480 270 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 512 ) N ;
    - ft_in[0] + NET ft_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 7158 ) N ;
    - ft_in[1] + NET ft_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5144 7158 ) N ;
    - ft_out[0] + NET ft_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5000 42 ) N ;
    - ft_out[1] + NET ft_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5144 42 ) S ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( u_ft.stage1\[0\]$_DFF_P_ CLK ) ( u_ft.stage1\[1\]$_DFF_P_ CLK )
      ( u_ft.stage2\[0\]$_DFF_P_ CLK ) ( u_ft.stage2\[1\]$_DFF_P_ CLK ) ( ready_reg CLK ) + USE CLOCK ;
    - ft_in[0] ( PIN ft_in[0] ) ( port_buffer0 A ) + USE SIGNAL
      + ROUTED M5 ( 5000 7158 ) ( * 6600 )
      NEW M4 ( 4900 6600 ) ( 5000 * ) ;
    - ft_in[1] ( PIN ft_in[1] ) ( port_buffer1 A ) + USE SIGNAL ;
    - net1 ( port_buffer0 Y ) ( u_ft.stage1\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net2 ( port_buffer1 Y ) ( u_ft.stage1\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - net3 ( u_ft.stage1\[0\]$_DFF_P_ QN ) ( u_ft._01_ A ) ( u_ft.stage1\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - net4 ( u_ft.stage1\[1\]$_DFF_P_ QN ) ( u_ft._02_ A ) + USE SIGNAL ;
    - net5 ( u_ft._01_ Y ) ( u_ft.stage2\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - net6 ( u_ft._02_ Y ) ( hold1 A ) + USE SIGNAL ;
    - net7 ( hold1 Y ) ( u_ft.stage2\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - net8 ( u_ft.stage2\[0\]$_DFF_P_ QN ) ( u_ft._03_ A ) + USE SIGNAL ;
    - net9 ( u_ft.stage2\[1\]$_DFF_P_ QN ) ( u_ft._04_ A ) ( scan_gate A ) + USE SIGNAL ;
    - net10 ( u_ft._03_ Y ) ( port_buffer2 A ) + USE SIGNAL ;
    - ft_out[0] ( PIN ft_out[0] ) ( port_buffer2 Y ) + USE SIGNAL ;
    - ft_out[1] ( PIN ft_out[1] ) ( port_buffer3 Y ) + USE SIGNAL ;
    - net11 ( u_ft._04_ Y ) ( port_buffer3 A ) + USE SIGNAL ;
END NETS
END DESIGN
