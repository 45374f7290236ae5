VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via1_2_wide + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ROWCOL 1 4  ;
END VIAS
COMPONENTS 7 ;
    - ff0 SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u_ft.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1000 8100 ) FS ;
    - b1 BUFx2_ASAP7_75t_R + PLACED ( 1000 5400 ) N ;
    - u_ft.stage2\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 2700 ) N ;
    - eco_0_inv_cell INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - eco_0_d_cell AND2x2_ASAP7_75t_R + PLACED ( 1500 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - in0 + NET n_a + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - ft_in[0] + NET ft_a + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET se + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 20000 * )
      NEW M2 0 + SHAPE STRIPE ( 3000 1080 ) via1_2_wide ;
END SPECIALNETS
NETS 9 ;
    - n_d ( u1 Y ) ( eco_0_d_cell A ) + USE SIGNAL
      + ROUTED M2 ( 1600 1200 ) ( 5100 * )
      NEW M1 ( 1600 1200 ) VIA12
      NEW M1 ( 5100 1200 ) VIA12 ;
    - n_a ( PIN in0 ) ( u1 A ) ( eco_0_inv_cell A ) + USE SIGNAL
      + ROUTED M3 ( 5200 0 ) ( * 1300 )
      NEW M2 ( 5200 1300 ) ( 5500 * )
      NEW M2 ( 5200 1300 ) VIA23
      NEW M1 ( 5200 1300 ) VIA12
      NEW M1 ( 5500 1300 ) VIA12 ;
    - clk ( PIN clk ) ( ff0 CLK ) + USE CLOCK
      + ROUTED M3 ( 1300 0 ) ( * 1400 )
      NEW M2 ( 1300 1400 ) VIA23
      NEW M2 ( 1300 1400 ) RECT ( -9 -9 9 9 )
      NEW M1 ( 1300 1400 ) VIA12 ;
    - ft_a ( PIN ft_in[0] ) ( u_ft.stage1\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 1200 10000 ) ( * 8200 )
      NEW M2 ( 1200 8200 ) VIA23
      NEW M1 ( 1200 8200 ) VIA12 ;
    - ft_b ( u_ft.stage1\[0\]$_DFF_P_ QN ) ( b1 A ) + USE SIGNAL
      + ROUTED M3 ( 1400 8200 ) ( * 5500 )
      NEW M2 ( 1400 8200 ) VIA23
      NEW M2 ( 1400 5500 ) VIA23 ;
    - ft_c ( b1 Y ) ( u_ft.stage2\[0\]$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M3 ( 1700 5500 ) ( * 2800 )
      NEW M2 ( 1600 5500 ) ( 1700 * )
      NEW M2 ( 1600 2800 ) ( 1700 * )
      NEW M2 ( 1700 5500 ) VIA23
      NEW M2 ( 1700 2800 ) VIA23 ;
    - se ( PIN scan_en ) ( ff0 SE ) + USE SIGNAL
      + ROUTED M3 ( 900 0 ) ( * 1100 )
      NEW M2 ( 900 1100 ) VIA23 ;
    - eco_0_inv ( eco_0_inv_cell Y ) ( eco_0_d_cell B ) + USE SIGNAL
      + ROUTED M2 ( 1700 1250 ) ( 5450 * )
      NEW M1 ( 1700 1250 ) VIA12
      NEW M1 ( 5450 1250 ) VIA12 ;
    - eco_0_d ( eco_0_d_cell Y ) ( ff0 D ) + USE SIGNAL
      + ROUTED M2 ( 1200 1150 ) ( 1800 * )
      NEW M1 ( 1200 1150 ) VIA12
      NEW M1 ( 1800 1150 ) VIA12 ;
END NETS
END DESIGN
