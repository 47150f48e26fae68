# expect: pin scan_in[3]: on M7
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20520 30780 ) ;
ROW ROW_0 asap7sc7p5t 2160 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 1620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2160 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 2700 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 2970 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 3240 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 3510 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 3780 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4050 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 4320 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 4590 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 4860 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5130 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 5400 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 5670 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 5940 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 6210 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 6480 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 6750 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7020 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 7290 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 7560 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 7830 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8100 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 8370 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 8640 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 8910 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9180 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 9450 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 9720 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 9990 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 10260 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 10530 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 10800 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11070 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 11340 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 11610 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 11880 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12150 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 12420 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 12690 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 12960 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 13230 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 13500 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 13770 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14040 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 14310 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 14580 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 14850 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15120 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 15390 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 15660 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 15930 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 16200 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 16470 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 16740 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17010 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 17280 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 2160 17550 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 2160 17820 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 2160 18090 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 2160 18360 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 2160 18630 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 2160 18900 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 2160 19170 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 2160 19440 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 2160 19710 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 2160 19980 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 2160 20250 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 2160 20520 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 2160 20790 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 2160 21060 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 2160 21330 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 2160 21600 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 2160 21870 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 2160 22140 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 2160 22410 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 2160 22680 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 2160 22950 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 2160 23220 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 2160 23490 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 2160 23760 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 2160 24030 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 2160 24300 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 2160 24570 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 2160 24840 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 2160 25110 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 2160 25380 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 2160 25650 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 2160 25920 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 2160 26190 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 2160 26460 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 2160 26730 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 2160 27000 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 2160 27270 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 2160 27540 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 2160 27810 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 2160 28080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 2160 28350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 2160 28620 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 2160 28890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 2160 29160 FS DO 300 BY 1 STEP 54 0 ;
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
        + LAYER M7 ( -35 -16 ) ( 35 16 )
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
