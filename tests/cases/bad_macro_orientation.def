VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violet_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 261252 174150 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 4818 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 4818 BY 1 STEP 54 0 ;
ROW ROW_640 asap7sc7p5t 540 173340 FS DO 4818 BY 1 STEP 54 0 ;
REGIONS 0 ;
END REGIONS
COMPONENTS 137 ;
    - u_watch.u_way0 fakeram_256x128 + FIXED ( 540 89610 ) N ;
    - u_watch.u_way1 fakeram_256x128 + FIXED ( 29260 89610 ) N ;
    - u_watch.u_way2 fakeram_256x128 + FIXED ( 47980 89610 ) FN ;
    - u_watch.u_way3 fakeram_256x128 + FIXED ( 76700 89610 ) N ;
    - u_chst.u_bank0 fakeram_256x64 + FIXED ( 540 540 ) FN ;
    - u_chst.u_bank1 fakeram_256x64 + FIXED ( 29260 540 ) N ;
    - u_chst.u_bank2 fakeram_256x64 + FIXED ( 47980 540 ) FN ;
    - u_chst.u_bank3 fakeram_256x64 + FIXED ( 76700 540 ) N ;
    - u_sched.u_runlist.u_macro fakeram7_256x32 + FIXED ( 100420 66075 ) N ;
    - g_slot\[0\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 151355 88075 ) N ;
    - g_slot\[1\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 165715 88075 ) N ;
    - g_slot\[2\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 180075 88075 ) N ;
    - g_slot\[3\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 194435 88075 ) N ;
    - g_slot\[4\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 151355 52475 ) N ;
    - g_slot\[5\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 165715 52475 ) N ;
    - g_slot\[6\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 180075 52475 ) N ;
    - g_slot\[7\].u_fifo.u_macro fakeregfile_128x64 + FIXED ( 194435 52475 ) N ;
    - u_sched.logic0 LOGIC10_ASAP7_75t_R + PLACED ( 112000 2000 ) N ;
    - u_sched.logic1 LOGIC10_ASAP7_75t_R + PLACED ( 112000 12000 ) N ;
    - u_sched.logic2 LOGIC10_ASAP7_75t_R + PLACED ( 112000 22000 ) N ;
    - u_sched.logic3 LOGIC10_ASAP7_75t_R + PLACED ( 112000 32000 ) N ;
    - u_sched.logic4 LOGIC10_ASAP7_75t_R + PLACED ( 112000 42000 ) N ;
    - u_sched.logic5 LOGIC10_ASAP7_75t_R + PLACED ( 112000 52000 ) N ;
    - u_sched.logic6 LOGIC10_ASAP7_75t_R + PLACED ( 112000 62000 ) N ;
    - u_sched.logic7 LOGIC10_ASAP7_75t_R + PLACED ( 112000 72000 ) N ;
    - u_sched.logic8 LOGIC10_ASAP7_75t_R + PLACED ( 112000 82000 ) N ;
    - u_sched.logic9 LOGIC10_ASAP7_75t_R + PLACED ( 112000 92000 ) N ;
    - u_sched.logic10 LOGIC10_ASAP7_75t_R + PLACED ( 112000 102000 ) N ;
    - u_sched.logic11 LOGIC10_ASAP7_75t_R + PLACED ( 112000 112000 ) N ;
    - u_sched.logic12 LOGIC10_ASAP7_75t_R + PLACED ( 112000 122000 ) N ;
    - u_sched.logic13 LOGIC10_ASAP7_75t_R + PLACED ( 112000 132000 ) N ;
    - u_sched.logic14 LOGIC10_ASAP7_75t_R + PLACED ( 112000 142000 ) N ;
    - u_sched.logic15 LOGIC10_ASAP7_75t_R + PLACED ( 112000 152000 ) N ;
    - u_sched.logic16 LOGIC10_ASAP7_75t_R + PLACED ( 112000 162000 ) N ;
    - u_sched.logic17 LOGIC10_ASAP7_75t_R + PLACED ( 122000 2000 ) N ;
    - u_sched.logic18 LOGIC10_ASAP7_75t_R + PLACED ( 122000 12000 ) N ;
    - u_sched.logic19 LOGIC10_ASAP7_75t_R + PLACED ( 122000 22000 ) N ;
    - u_sched.logic20 LOGIC10_ASAP7_75t_R + PLACED ( 122000 32000 ) N ;
    - u_sched.logic21 LOGIC10_ASAP7_75t_R + PLACED ( 122000 42000 ) N ;
    - u_sched.logic22 LOGIC10_ASAP7_75t_R + PLACED ( 122000 52000 ) N ;
    - u_sched.logic23 LOGIC10_ASAP7_75t_R + PLACED ( 122000 62000 ) N ;
    - u_sched.logic24 LOGIC10_ASAP7_75t_R + PLACED ( 122000 72000 ) N ;
    - u_sched.logic25 LOGIC10_ASAP7_75t_R + PLACED ( 122000 82000 ) N ;
    - u_sched.logic26 LOGIC10_ASAP7_75t_R + PLACED ( 122000 92000 ) N ;
    - u_sched.logic27 LOGIC10_ASAP7_75t_R + PLACED ( 122000 102000 ) N ;
    - u_sched.logic28 LOGIC10_ASAP7_75t_R + PLACED ( 122000 112000 ) N ;
    - u_sched.logic29 LOGIC10_ASAP7_75t_R + PLACED ( 122000 122000 ) N ;
    - u_sched.logic30 LOGIC10_ASAP7_75t_R + PLACED ( 122000 132000 ) N ;
    - u_sched.logic31 LOGIC10_ASAP7_75t_R + PLACED ( 122000 142000 ) N ;
    - u_sched.logic32 LOGIC10_ASAP7_75t_R + PLACED ( 122000 152000 ) N ;
    - u_sched.logic33 LOGIC10_ASAP7_75t_R + PLACED ( 122000 162000 ) N ;
    - u_sched.logic34 LOGIC10_ASAP7_75t_R + PLACED ( 132000 2000 ) N ;
    - u_sched.logic35 LOGIC10_ASAP7_75t_R + PLACED ( 132000 12000 ) N ;
    - u_sched.logic36 LOGIC10_ASAP7_75t_R + PLACED ( 132000 22000 ) N ;
    - u_sched.logic37 LOGIC10_ASAP7_75t_R + PLACED ( 132000 32000 ) N ;
    - u_sched.logic38 LOGIC10_ASAP7_75t_R + PLACED ( 132000 42000 ) N ;
    - u_sched.logic39 LOGIC10_ASAP7_75t_R + PLACED ( 132000 52000 ) N ;
    - u_sched.logic40 LOGIC10_ASAP7_75t_R + PLACED ( 132000 62000 ) N ;
    - u_sched.logic41 LOGIC10_ASAP7_75t_R + PLACED ( 132000 72000 ) N ;
    - u_sched.logic42 LOGIC10_ASAP7_75t_R + PLACED ( 132000 82000 ) N ;
    - u_sched.logic43 LOGIC10_ASAP7_75t_R + PLACED ( 132000 92000 ) N ;
    - u_sched.logic44 LOGIC10_ASAP7_75t_R + PLACED ( 132000 102000 ) N ;
    - u_sched.logic45 LOGIC10_ASAP7_75t_R + PLACED ( 132000 112000 ) N ;
    - u_sched.logic46 LOGIC10_ASAP7_75t_R + PLACED ( 132000 122000 ) N ;
    - u_sched.logic47 LOGIC10_ASAP7_75t_R + PLACED ( 132000 132000 ) N ;
    - u_sched.logic48 LOGIC10_ASAP7_75t_R + PLACED ( 132000 142000 ) N ;
    - u_sched.logic49 LOGIC10_ASAP7_75t_R + PLACED ( 132000 152000 ) N ;
    - u_sched.logic50 LOGIC10_ASAP7_75t_R + PLACED ( 132000 162000 ) N ;
    - u_sched.logic51 LOGIC10_ASAP7_75t_R + PLACED ( 205000 10000 ) N ;
    - u_sched.logic52 LOGIC10_ASAP7_75t_R + PLACED ( 205000 20000 ) N ;
    - u_sched.logic53 LOGIC10_ASAP7_75t_R + PLACED ( 205000 30000 ) N ;
    - u_sched.logic54 LOGIC10_ASAP7_75t_R + PLACED ( 205000 40000 ) N ;
    - u_sched.logic55 LOGIC10_ASAP7_75t_R + PLACED ( 205000 50000 ) N ;
    - u_sched.logic56 LOGIC10_ASAP7_75t_R + PLACED ( 205000 60000 ) N ;
    - u_sched.logic57 LOGIC10_ASAP7_75t_R + PLACED ( 205000 70000 ) N ;
    - u_sched.logic58 LOGIC10_ASAP7_75t_R + PLACED ( 205000 80000 ) N ;
    - u_sched.logic59 LOGIC10_ASAP7_75t_R + PLACED ( 205000 90000 ) N ;
    - u_sched.logic60 LOGIC10_ASAP7_75t_R + PLACED ( 205000 100000 ) N ;
    - u_sched.logic61 LOGIC10_ASAP7_75t_R + PLACED ( 205000 110000 ) N ;
    - u_sched.logic62 LOGIC10_ASAP7_75t_R + PLACED ( 205000 120000 ) N ;
    - u_sched.logic63 LOGIC10_ASAP7_75t_R + PLACED ( 205000 130000 ) N ;
    - u_sched.logic64 LOGIC10_ASAP7_75t_R + PLACED ( 205000 140000 ) N ;
    - u_sched.logic65 LOGIC10_ASAP7_75t_R + PLACED ( 205000 150000 ) N ;
    - u_sched.logic66 LOGIC10_ASAP7_75t_R + PLACED ( 215000 10000 ) N ;
    - u_sched.logic67 LOGIC10_ASAP7_75t_R + PLACED ( 215000 20000 ) N ;
    - u_sched.logic68 LOGIC10_ASAP7_75t_R + PLACED ( 215000 30000 ) N ;
    - u_sched.logic69 LOGIC10_ASAP7_75t_R + PLACED ( 215000 40000 ) N ;
    - u_sched.logic70 LOGIC10_ASAP7_75t_R + PLACED ( 215000 50000 ) N ;
    - u_sched.logic71 LOGIC10_ASAP7_75t_R + PLACED ( 215000 60000 ) N ;
    - u_sched.logic72 LOGIC10_ASAP7_75t_R + PLACED ( 215000 70000 ) N ;
    - u_sched.logic73 LOGIC10_ASAP7_75t_R + PLACED ( 215000 80000 ) N ;
    - u_sched.logic74 LOGIC10_ASAP7_75t_R + PLACED ( 215000 90000 ) N ;
    - u_sched.logic75 LOGIC10_ASAP7_75t_R + PLACED ( 215000 100000 ) N ;
    - u_sched.logic76 LOGIC10_ASAP7_75t_R + PLACED ( 215000 110000 ) N ;
    - u_sched.logic77 LOGIC10_ASAP7_75t_R + PLACED ( 215000 120000 ) N ;
    - u_sched.logic78 LOGIC10_ASAP7_75t_R + PLACED ( 215000 130000 ) N ;
    - u_sched.logic79 LOGIC10_ASAP7_75t_R + PLACED ( 215000 140000 ) N ;
    - u_sched.logic80 LOGIC10_ASAP7_75t_R + PLACED ( 215000 150000 ) N ;
    - u_sched.logic81 LOGIC10_ASAP7_75t_R + PLACED ( 225000 10000 ) N ;
    - u_sched.logic82 LOGIC10_ASAP7_75t_R + PLACED ( 225000 20000 ) N ;
    - u_sched.logic83 LOGIC10_ASAP7_75t_R + PLACED ( 225000 30000 ) N ;
    - u_sched.logic84 LOGIC10_ASAP7_75t_R + PLACED ( 225000 40000 ) N ;
    - u_sched.logic85 LOGIC10_ASAP7_75t_R + PLACED ( 225000 50000 ) N ;
    - u_sched.logic86 LOGIC10_ASAP7_75t_R + PLACED ( 225000 60000 ) N ;
    - u_sched.logic87 LOGIC10_ASAP7_75t_R + PLACED ( 225000 70000 ) N ;
    - u_sched.logic88 LOGIC10_ASAP7_75t_R + PLACED ( 225000 80000 ) N ;
    - u_sched.logic89 LOGIC10_ASAP7_75t_R + PLACED ( 225000 90000 ) N ;
    - u_sched.logic90 LOGIC10_ASAP7_75t_R + PLACED ( 225000 100000 ) N ;
    - u_sched.logic91 LOGIC10_ASAP7_75t_R + PLACED ( 225000 110000 ) N ;
    - u_sched.logic92 LOGIC10_ASAP7_75t_R + PLACED ( 225000 120000 ) N ;
    - u_sched.logic93 LOGIC10_ASAP7_75t_R + PLACED ( 225000 130000 ) N ;
    - u_sched.logic94 LOGIC10_ASAP7_75t_R + PLACED ( 225000 140000 ) N ;
    - u_sched.logic95 LOGIC10_ASAP7_75t_R + PLACED ( 225000 150000 ) N ;
    - u_sched.logic96 LOGIC10_ASAP7_75t_R + PLACED ( 235000 10000 ) N ;
    - u_sched.logic97 LOGIC10_ASAP7_75t_R + PLACED ( 235000 20000 ) N ;
    - u_sched.logic98 LOGIC10_ASAP7_75t_R + PLACED ( 235000 30000 ) N ;
    - u_sched.logic99 LOGIC10_ASAP7_75t_R + PLACED ( 235000 40000 ) N ;
    - u_sched.logic100 LOGIC10_ASAP7_75t_R + PLACED ( 235000 50000 ) N ;
    - u_sched.logic101 LOGIC10_ASAP7_75t_R + PLACED ( 235000 60000 ) N ;
    - u_sched.logic102 LOGIC10_ASAP7_75t_R + PLACED ( 235000 70000 ) N ;
    - u_sched.logic103 LOGIC10_ASAP7_75t_R + PLACED ( 235000 80000 ) N ;
    - u_sched.logic104 LOGIC10_ASAP7_75t_R + PLACED ( 235000 90000 ) N ;
    - u_sched.logic105 LOGIC10_ASAP7_75t_R + PLACED ( 235000 100000 ) N ;
    - u_sched.logic106 LOGIC10_ASAP7_75t_R + PLACED ( 235000 110000 ) N ;
    - u_sched.logic107 LOGIC10_ASAP7_75t_R + PLACED ( 235000 120000 ) N ;
    - u_sched.logic108 LOGIC10_ASAP7_75t_R + PLACED ( 235000 130000 ) N ;
    - u_sched.logic109 LOGIC10_ASAP7_75t_R + PLACED ( 235000 140000 ) N ;
    - u_sched.logic110 LOGIC10_ASAP7_75t_R + PLACED ( 235000 150000 ) N ;
    - u_sched.logic111 LOGIC10_ASAP7_75t_R + PLACED ( 245000 10000 ) N ;
    - u_sched.logic112 LOGIC10_ASAP7_75t_R + PLACED ( 245000 20000 ) N ;
    - u_sched.logic113 LOGIC10_ASAP7_75t_R + PLACED ( 245000 30000 ) N ;
    - u_sched.logic114 LOGIC10_ASAP7_75t_R + PLACED ( 245000 40000 ) N ;
    - u_sched.logic115 LOGIC10_ASAP7_75t_R + PLACED ( 245000 50000 ) N ;
    - u_sched.logic116 LOGIC10_ASAP7_75t_R + PLACED ( 245000 60000 ) N ;
    - u_sched.logic117 LOGIC10_ASAP7_75t_R + PLACED ( 245000 70000 ) N ;
    - u_sched.logic118 LOGIC10_ASAP7_75t_R + PLACED ( 245000 80000 ) N ;
    - u_sched.logic119 LOGIC10_ASAP7_75t_R + PLACED ( 245000 90000 ) N ;
END COMPONENTS
PINS 8 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -86000 ) ( 272 86000 ) + FIXED ( 10000 87075 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -86000 ) ( 272 86000 ) + FIXED ( 14000 87075 ) N ;
    - rel_valid + NET rel_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 110000 174080 ) N ;
    - hub_req_valid + NET hub_req_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 70 60000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 70 66000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + FIXED ( 70 70000 ) N ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + FIXED ( 261182 87000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + FIXED ( 120000 70 ) N ;
END PINS
BLOCKAGES 34 ;
    - PLACEMENT + COMPONENT u_watch.u_way0 RECT ( 540 88610 ) ( 18260 173610 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 18260 89610 ) ( 23260 173610 ) ;
    - PLACEMENT + COMPONENT u_watch.u_way1 RECT ( 28260 88610 ) ( 46980 173610 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 23260 89610 ) ( 28260 173610 ) ;
    - PLACEMENT + COMPONENT u_watch.u_way2 RECT ( 46980 88610 ) ( 65700 173610 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 65700 89610 ) ( 70700 173610 ) ;
    - PLACEMENT + COMPONENT u_watch.u_way3 RECT ( 75700 88610 ) ( 94420 173610 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 70700 89610 ) ( 75700 173610 ) ;
    - PLACEMENT + COMPONENT u_chst.u_bank0 RECT ( 540 540 ) ( 18260 43540 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 18260 540 ) ( 23260 42540 ) ;
    - PLACEMENT + COMPONENT u_chst.u_bank1 RECT ( 28260 540 ) ( 46980 43540 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 23260 540 ) ( 28260 42540 ) ;
    - PLACEMENT + COMPONENT u_chst.u_bank2 RECT ( 46980 540 ) ( 65700 43540 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 65700 540 ) ( 70700 42540 ) ;
    - PLACEMENT + COMPONENT u_chst.u_bank3 RECT ( 75700 540 ) ( 94420 43540 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 70700 540 ) ( 75700 42540 ) ;
    - PLACEMENT + COMPONENT u_sched.u_runlist.u_macro RECT ( 99420 65075 ) ( 109780 109075 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 94420 66075 ) ( 99420 108075 ) ;
    - PLACEMENT + COMPONENT g_slot\[0\].u_fifo.u_macro RECT ( 150355 87075 ) ( 160715 122675 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 145355 88075 ) ( 150355 121675 ) ;
    - PLACEMENT + COMPONENT g_slot\[1\].u_fifo.u_macro RECT ( 164715 87075 ) ( 175075 122675 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 159715 88075 ) ( 164715 121675 ) ;
    - PLACEMENT + COMPONENT g_slot\[2\].u_fifo.u_macro RECT ( 179075 87075 ) ( 189435 122675 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 174075 88075 ) ( 179075 121675 ) ;
    - PLACEMENT + COMPONENT g_slot\[3\].u_fifo.u_macro RECT ( 193435 87075 ) ( 203795 122675 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 188435 88075 ) ( 193435 121675 ) ;
    - PLACEMENT + COMPONENT g_slot\[4\].u_fifo.u_macro RECT ( 150355 51475 ) ( 160715 87075 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 145355 52475 ) ( 150355 86075 ) ;
    - PLACEMENT + COMPONENT g_slot\[5\].u_fifo.u_macro RECT ( 164715 51475 ) ( 175075 87075 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 159715 52475 ) ( 164715 86075 ) ;
    - PLACEMENT + COMPONENT g_slot\[6\].u_fifo.u_macro RECT ( 179075 51475 ) ( 189435 87075 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 174075 52475 ) ( 179075 86075 ) ;
    - PLACEMENT + COMPONENT g_slot\[7\].u_fifo.u_macro RECT ( 193435 51475 ) ( 203795 87075 ) ;
    - PLACEMENT + PARTIAL 50.000000 RECT ( 188435 52475 ) ( 193435 86075 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )
      + ROUTED M2 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )
      + ROUTED M5 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )
      + ROUTED M6 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )
      + ROUTED M7 18 + SHAPE STRIPE ( 1000 1000 ) ( 2000 1000 )
    ;
END SPECIALNETS
GROUPS 0 ;
END GROUPS
END DESIGN
