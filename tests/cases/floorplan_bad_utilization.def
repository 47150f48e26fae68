# expect: utilization:
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 30780 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_data.g_sram\[0\].u_sram.u_macro fakeregfile_64x64 + FIXED ( 2160 1350 ) FN ;
    - u_chain0_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 1890 ) N ;
    - u_chain0_1.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 2700 ) FS ;
    - u_chain1_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 3510 ) N ;
    - u_chain2_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 4320 ) FS ;
    - u_chain3_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 5130 ) N ;
    - u_chain4_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 5940 ) FS ;
    - u_chain5_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 6750 ) N ;
    - u_chain6_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 7560 ) FS ;
    - u_chain7_0.q_reg SDFHx1_ASAP7_75t_R + PLACED ( 13500 8370 ) N ;
    - clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 13500 9450 ) N ;
    - ft_buf_0 BUFx4_ASAP7_75t_R + PLACED ( 13500 22950 ) N ;
END COMPONENTS
PINS 23 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 2000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 3000 ) N ;
    - grp_valid + NET grp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 4000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 6000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 7000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 8000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 9000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 10000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 11000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 12000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 13000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 14000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 15000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 16000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 17000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 18000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 19000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 20000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 21000 ) N ;
    - ft_in[0] + NET ft_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 35 24000 ) N ;
    - ft_out[0] + NET ft_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20485 24000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20504 15000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 20504 16000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT + COMPONENT u_data.g_sram\[0\].u_sram.u_macro RECT ( 1080 810 ) ( 11600 29890 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 16000 1350 ) ( 16000 29430 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 17000 1350 ) ( 17000 29430 ) ;
END SPECIALNETS
NETS 23 ;
    - chain0_q0 ( u_chain0_0.q_reg QN ) ( u_chain0_1.q_reg SI ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) ( u_chain0_0.q_reg CLK ) ( u_chain1_0.q_reg CLK ) ( u_chain2_0.q_reg CLK ) ( u_chain3_0.q_reg CLK ) ( u_chain4_0.q_reg CLK ) ( u_chain5_0.q_reg CLK ) ( u_chain6_0.q_reg CLK ) ( u_chain7_0.q_reg CLK ) + USE SIGNAL ;
    - clk_gated ( clkbuf_0 Y ) ( u_chain0_1.q_reg CLK ) + USE SIGNAL ;
    - ft_in[0] ( PIN ft_in[0] ) ( ft_buf_0 A ) + USE SIGNAL ;
    - ft_out[0] ( PIN ft_out[0] ) ( ft_buf_0 Y ) + USE SIGNAL ;
    - grp_valid ( PIN grp_valid ) ( u_chain0_0.q_reg D ) ( u_chain0_1.q_reg D ) ( u_chain1_0.q_reg D ) ( u_chain2_0.q_reg D ) ( u_chain3_0.q_reg D ) ( u_chain4_0.q_reg D ) ( u_chain5_0.q_reg D ) ( u_chain6_0.q_reg D ) ( u_chain7_0.q_reg D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_chain0_0.q_reg SE ) ( u_chain0_1.q_reg SE ) ( u_chain1_0.q_reg SE ) ( u_chain2_0.q_reg SE ) ( u_chain3_0.q_reg SE ) ( u_chain4_0.q_reg SE ) ( u_chain5_0.q_reg SE ) ( u_chain6_0.q_reg SE ) ( u_chain7_0.q_reg SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain0_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_chain1_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_chain2_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_chain3_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_chain4_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_chain5_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_chain6_0.q_reg SI ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_chain7_0.q_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_chain0_1.q_reg QN ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_chain1_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_chain2_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_chain3_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_chain4_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_chain5_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_chain6_0.q_reg QN ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_chain7_0.q_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
