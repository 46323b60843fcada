VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pse ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61560 38070 ) ;
ROW ROW_0_0 asap7sc7p5t 1080 1080 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_0_1 asap7sc7p5t 36396 1080 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_1_0 asap7sc7p5t 1080 1350 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_1_1 asap7sc7p5t 36396 1350 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_2_0 asap7sc7p5t 1080 1620 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_2_1 asap7sc7p5t 36396 1620 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_3_0 asap7sc7p5t 1080 1890 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_3_1 asap7sc7p5t 36396 1890 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_4_0 asap7sc7p5t 1080 2160 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_4_1 asap7sc7p5t 36396 2160 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_5_0 asap7sc7p5t 1080 2430 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_5_1 asap7sc7p5t 36396 2430 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_6_0 asap7sc7p5t 1080 2700 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_6_1 asap7sc7p5t 36396 2700 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_7_0 asap7sc7p5t 1080 2970 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_7_1 asap7sc7p5t 36396 2970 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_8_0 asap7sc7p5t 1080 3240 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_8_1 asap7sc7p5t 36396 3240 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_9_0 asap7sc7p5t 1080 3510 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_9_1 asap7sc7p5t 36396 3510 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_10_0 asap7sc7p5t 1080 3780 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_10_1 asap7sc7p5t 36396 3780 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_11_0 asap7sc7p5t 1080 4050 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_11_1 asap7sc7p5t 36396 4050 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_12_0 asap7sc7p5t 1080 4320 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_12_1 asap7sc7p5t 36396 4320 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_13_0 asap7sc7p5t 1080 4590 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_13_1 asap7sc7p5t 36396 4590 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_14_0 asap7sc7p5t 1080 4860 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_14_1 asap7sc7p5t 36396 4860 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_15_0 asap7sc7p5t 1080 5130 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_15_1 asap7sc7p5t 36396 5130 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_16_0 asap7sc7p5t 1080 5400 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_16_1 asap7sc7p5t 36396 5400 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_17_0 asap7sc7p5t 1080 5670 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_17_1 asap7sc7p5t 36396 5670 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_18_0 asap7sc7p5t 1080 5940 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_18_1 asap7sc7p5t 36396 5940 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_19_0 asap7sc7p5t 1080 6210 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_19_1 asap7sc7p5t 36396 6210 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_20_0 asap7sc7p5t 1080 6480 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_20_1 asap7sc7p5t 36396 6480 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_21_0 asap7sc7p5t 1080 6750 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_21_1 asap7sc7p5t 36396 6750 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_22_0 asap7sc7p5t 1080 7020 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_22_1 asap7sc7p5t 36396 7020 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_23_0 asap7sc7p5t 1080 7290 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_23_1 asap7sc7p5t 36396 7290 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_24_0 asap7sc7p5t 1080 7560 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_24_1 asap7sc7p5t 36396 7560 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_25_0 asap7sc7p5t 1080 7830 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_25_1 asap7sc7p5t 36396 7830 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_26_0 asap7sc7p5t 1080 8100 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_26_1 asap7sc7p5t 36396 8100 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_27_0 asap7sc7p5t 1080 8370 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_27_1 asap7sc7p5t 36396 8370 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_28_0 asap7sc7p5t 1080 8640 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_28_1 asap7sc7p5t 36396 8640 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_29_0 asap7sc7p5t 1080 8910 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_29_1 asap7sc7p5t 36396 8910 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_30_0 asap7sc7p5t 1080 9180 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_30_1 asap7sc7p5t 36396 9180 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_31_0 asap7sc7p5t 1080 9450 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_31_1 asap7sc7p5t 36396 9450 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_32_0 asap7sc7p5t 1080 9720 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_32_1 asap7sc7p5t 36396 9720 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_33_0 asap7sc7p5t 1080 9990 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_33_1 asap7sc7p5t 36396 9990 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_34_0 asap7sc7p5t 1080 10260 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_34_1 asap7sc7p5t 36396 10260 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_35_0 asap7sc7p5t 1080 10530 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_35_1 asap7sc7p5t 36396 10530 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_36_0 asap7sc7p5t 1080 10800 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_36_1 asap7sc7p5t 36396 10800 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_37_0 asap7sc7p5t 1080 11070 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_37_1 asap7sc7p5t 36396 11070 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_38_0 asap7sc7p5t 1080 11340 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_38_1 asap7sc7p5t 36396 11340 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_39_0 asap7sc7p5t 1080 11610 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_39_1 asap7sc7p5t 36396 11610 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_40_0 asap7sc7p5t 1080 11880 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_40_1 asap7sc7p5t 36396 11880 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_41_0 asap7sc7p5t 1080 12150 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_41_1 asap7sc7p5t 36396 12150 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_42_0 asap7sc7p5t 1080 12420 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_42_1 asap7sc7p5t 36396 12420 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_43_0 asap7sc7p5t 1080 12690 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_43_1 asap7sc7p5t 36396 12690 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_44_0 asap7sc7p5t 1080 12960 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_44_1 asap7sc7p5t 36396 12960 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_45_0 asap7sc7p5t 1080 13230 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_45_1 asap7sc7p5t 36396 13230 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_46_0 asap7sc7p5t 1080 13500 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_46_1 asap7sc7p5t 36396 13500 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_47_0 asap7sc7p5t 1080 13770 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_47_1 asap7sc7p5t 36396 13770 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_48_0 asap7sc7p5t 1080 14040 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_48_1 asap7sc7p5t 36396 14040 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_49_0 asap7sc7p5t 1080 14310 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_49_1 asap7sc7p5t 36396 14310 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_50_0 asap7sc7p5t 1080 14580 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_50_1 asap7sc7p5t 36396 14580 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_51_0 asap7sc7p5t 1080 14850 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_51_1 asap7sc7p5t 36396 14850 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_52_0 asap7sc7p5t 1080 15120 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_52_1 asap7sc7p5t 36396 15120 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_53_0 asap7sc7p5t 1080 15390 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_53_1 asap7sc7p5t 36396 15390 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_54_0 asap7sc7p5t 1080 15660 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_54_1 asap7sc7p5t 36396 15660 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_55_0 asap7sc7p5t 1080 15930 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_55_1 asap7sc7p5t 36396 15930 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_56_0 asap7sc7p5t 1080 16200 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_56_1 asap7sc7p5t 36396 16200 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_57_0 asap7sc7p5t 1080 16470 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_57_1 asap7sc7p5t 36396 16470 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_58_0 asap7sc7p5t 1080 16740 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_58_1 asap7sc7p5t 36396 16740 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_59_0 asap7sc7p5t 1080 17010 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_59_1 asap7sc7p5t 36396 17010 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_60_0 asap7sc7p5t 1080 17280 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_60_1 asap7sc7p5t 36396 17280 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_61_0 asap7sc7p5t 1080 17550 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_61_1 asap7sc7p5t 36396 17550 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_62_0 asap7sc7p5t 1080 17820 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_62_1 asap7sc7p5t 36396 17820 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_63_0 asap7sc7p5t 1080 18090 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_63_1 asap7sc7p5t 36396 18090 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_64_0 asap7sc7p5t 1080 18360 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_64_1 asap7sc7p5t 36396 18360 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_65_0 asap7sc7p5t 1080 18630 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_65_1 asap7sc7p5t 36396 18630 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_66_0 asap7sc7p5t 1080 18900 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_66_1 asap7sc7p5t 36396 18900 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_67_0 asap7sc7p5t 1080 19170 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_67_1 asap7sc7p5t 36396 19170 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_68_0 asap7sc7p5t 1080 19440 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_68_1 asap7sc7p5t 36396 19440 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_69_0 asap7sc7p5t 1080 19710 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_69_1 asap7sc7p5t 36396 19710 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_70_0 asap7sc7p5t 1080 19980 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_70_1 asap7sc7p5t 36396 19980 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_71_0 asap7sc7p5t 1080 20250 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_71_1 asap7sc7p5t 36396 20250 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_72_0 asap7sc7p5t 1080 20520 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_72_1 asap7sc7p5t 36396 20520 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_73_0 asap7sc7p5t 1080 20790 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_73_1 asap7sc7p5t 36396 20790 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_74_0 asap7sc7p5t 1080 21060 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_74_1 asap7sc7p5t 36396 21060 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_75_0 asap7sc7p5t 1080 21330 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_75_1 asap7sc7p5t 36396 21330 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_76_0 asap7sc7p5t 1080 21600 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_76_1 asap7sc7p5t 36396 21600 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_77_0 asap7sc7p5t 1080 21870 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_77_1 asap7sc7p5t 36396 21870 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_78_0 asap7sc7p5t 1080 22140 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_78_1 asap7sc7p5t 36396 22140 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_79_0 asap7sc7p5t 1080 22410 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_79_1 asap7sc7p5t 36396 22410 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_80_0 asap7sc7p5t 1080 22680 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_80_1 asap7sc7p5t 36396 22680 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_81_0 asap7sc7p5t 1080 22950 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_81_1 asap7sc7p5t 36396 22950 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_82_0 asap7sc7p5t 1080 23220 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_82_1 asap7sc7p5t 36396 23220 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_83_0 asap7sc7p5t 1080 23490 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_83_1 asap7sc7p5t 36396 23490 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_84_0 asap7sc7p5t 1080 23760 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_84_1 asap7sc7p5t 36396 23760 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_85_0 asap7sc7p5t 1080 24030 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_85_1 asap7sc7p5t 36396 24030 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_86_0 asap7sc7p5t 1080 24300 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_86_1 asap7sc7p5t 36396 24300 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_87_0 asap7sc7p5t 1080 24570 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_87_1 asap7sc7p5t 36396 24570 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_88_0 asap7sc7p5t 1080 24840 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_88_1 asap7sc7p5t 36396 24840 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_89_0 asap7sc7p5t 1080 25110 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_89_1 asap7sc7p5t 36396 25110 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_90_0 asap7sc7p5t 1080 25380 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_90_1 asap7sc7p5t 36396 25380 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_91_0 asap7sc7p5t 1080 25650 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_91_1 asap7sc7p5t 36396 25650 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_92_0 asap7sc7p5t 1080 25920 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_92_1 asap7sc7p5t 36396 25920 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_93_0 asap7sc7p5t 1080 26190 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_93_1 asap7sc7p5t 36396 26190 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_94_0 asap7sc7p5t 1080 26460 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_94_1 asap7sc7p5t 36396 26460 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_95_0 asap7sc7p5t 1080 26730 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_95_1 asap7sc7p5t 36396 26730 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_96_0 asap7sc7p5t 1080 27000 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_96_1 asap7sc7p5t 36396 27000 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_97_0 asap7sc7p5t 1080 27270 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_97_1 asap7sc7p5t 36396 27270 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_98_0 asap7sc7p5t 1080 27540 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_98_1 asap7sc7p5t 36396 27540 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_99_0 asap7sc7p5t 1080 27810 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_99_1 asap7sc7p5t 36396 27810 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_100_0 asap7sc7p5t 1080 28080 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_100_1 asap7sc7p5t 36396 28080 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_101_0 asap7sc7p5t 1080 28350 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_101_1 asap7sc7p5t 36396 28350 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_102_0 asap7sc7p5t 1080 28620 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_102_1 asap7sc7p5t 36396 28620 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_103_0 asap7sc7p5t 1080 28890 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_103_1 asap7sc7p5t 36396 28890 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_104_0 asap7sc7p5t 1080 29160 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_104_1 asap7sc7p5t 36396 29160 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_105_0 asap7sc7p5t 1080 29430 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_105_1 asap7sc7p5t 36396 29430 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_106_0 asap7sc7p5t 1080 29700 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_106_1 asap7sc7p5t 36396 29700 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_107_0 asap7sc7p5t 1080 29970 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_107_1 asap7sc7p5t 36396 29970 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_108_0 asap7sc7p5t 1080 30240 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_108_1 asap7sc7p5t 36396 30240 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_109_0 asap7sc7p5t 1080 30510 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_109_1 asap7sc7p5t 36396 30510 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_110_0 asap7sc7p5t 1080 30780 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_110_1 asap7sc7p5t 36396 30780 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_111_0 asap7sc7p5t 1080 31050 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_111_1 asap7sc7p5t 36396 31050 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_112_0 asap7sc7p5t 1080 31320 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_112_1 asap7sc7p5t 36396 31320 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_113_0 asap7sc7p5t 1080 31590 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_113_1 asap7sc7p5t 36396 31590 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_114_0 asap7sc7p5t 1080 31860 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_114_1 asap7sc7p5t 36396 31860 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_115_0 asap7sc7p5t 1080 32130 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_115_1 asap7sc7p5t 36396 32130 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_116_0 asap7sc7p5t 1080 32400 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_116_1 asap7sc7p5t 36396 32400 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_117_0 asap7sc7p5t 1080 32670 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_117_1 asap7sc7p5t 36396 32670 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_118_0 asap7sc7p5t 1080 32940 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_118_1 asap7sc7p5t 36396 32940 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_119_0 asap7sc7p5t 1080 33210 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_119_1 asap7sc7p5t 36396 33210 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_120_0 asap7sc7p5t 1080 33480 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_120_1 asap7sc7p5t 36396 33480 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_121_0 asap7sc7p5t 1080 33750 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_121_1 asap7sc7p5t 36396 33750 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_122_0 asap7sc7p5t 1080 34020 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_122_1 asap7sc7p5t 36396 34020 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_123_0 asap7sc7p5t 1080 34290 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_123_1 asap7sc7p5t 36396 34290 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_124_0 asap7sc7p5t 1080 34560 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_124_1 asap7sc7p5t 36396 34560 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_125_0 asap7sc7p5t 1080 34830 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_125_1 asap7sc7p5t 36396 34830 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_126_0 asap7sc7p5t 1080 35100 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_126_1 asap7sc7p5t 36396 35100 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_127_0 asap7sc7p5t 1080 35370 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_127_1 asap7sc7p5t 36396 35370 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_128_0 asap7sc7p5t 1080 35640 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_128_1 asap7sc7p5t 36396 35640 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_129_0 asap7sc7p5t 1080 35910 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_129_1 asap7sc7p5t 36396 35910 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_130_0 asap7sc7p5t 1080 36180 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_130_1 asap7sc7p5t 36396 36180 N DO 446 BY 1 STEP 54 0 ;
ROW ROW_131_0 asap7sc7p5t 1080 36450 FS DO 424 BY 1 STEP 54 0 ;
ROW ROW_131_1 asap7sc7p5t 36396 36450 FS DO 446 BY 1 STEP 54 0 ;
ROW ROW_132_0 asap7sc7p5t 1080 36720 N DO 424 BY 1 STEP 54 0 ;
ROW ROW_132_1 asap7sc7p5t 36396 36720 N DO 446 BY 1 STEP 54 0 ;
TRACKS X 9 DO 1710 STEP 36 LAYER M1 ;
COMPONENTS 70 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 1080 ) N ;
    - PHY_EDGE_ROW_0_Right_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 36396 1080 ) N ;
    - u_regfile fakeregfile_128x64 + FIXED ( 26000 2160 ) N ;
    - u_live_buf BUFx2_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - u_live_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4050 1350 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3294 1080 ) N ;
    - spare_g00_sdf_0 SDFHx1_ASAP7_75t_L + FIXED ( 7992 9720 ) N ;
    - spare_g00_sdf_1 SDFHx1_ASAP7_75t_L + FIXED ( 9612 9720 ) N ;
    - spare_g00_icg_0 ICGx3_ASAP7_75t_L + FIXED ( 11232 9720 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 12852 9720 ) N ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 14472 9720 ) N ;
    - spare_g00_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 16092 9720 ) N ;
    - spare_g00_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 7992 9990 ) FS ;
    - spare_g00_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 9612 9990 ) FS ;
    - spare_g00_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 11232 9990 ) FS ;
    - spare_g00_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 12852 9990 ) FS ;
    - spare_g00_inv_0 INVx4_ASAP7_75t_R + FIXED ( 14472 9990 ) FS ;
    - spare_g00_inv_1 INVx4_ASAP7_75t_R + FIXED ( 16092 9990 ) FS ;
    - spare_g00_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 7992 10260 ) N ;
    - spare_g00_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 9612 10260 ) N ;
    - spare_g00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 11232 10260 ) N ;
    - spare_g00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 12852 10260 ) N ;
    - spare_g01_sdf_0 SDFHx1_ASAP7_75t_L + FIXED ( 7992 27540 ) N ;
    - spare_g01_sdf_1 SDFHx1_ASAP7_75t_L + FIXED ( 9612 27540 ) N ;
    - spare_g01_icg_0 ICGx3_ASAP7_75t_L + FIXED ( 11232 27540 ) N ;
    - spare_g01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 12852 27540 ) N ;
    - spare_g01_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 14472 27540 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 16092 27540 ) N ;
    - spare_g01_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 7992 27810 ) FS ;
    - spare_g01_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 9612 27810 ) FS ;
    - spare_g01_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 11232 27810 ) FS ;
    - spare_g01_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 12852 27810 ) FS ;
    - spare_g01_inv_0 INVx4_ASAP7_75t_R + FIXED ( 14472 27810 ) FS ;
    - spare_g01_inv_1 INVx4_ASAP7_75t_R + FIXED ( 16092 27810 ) FS ;
    - spare_g01_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 7992 28080 ) N ;
    - spare_g01_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 9612 28080 ) N ;
    - spare_g01_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 11232 28080 ) N ;
    - spare_g01_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 12852 28080 ) N ;
    - spare_g02_sdf_0 SDFHx1_ASAP7_75t_L + FIXED ( 44010 9720 ) N ;
    - spare_g02_sdf_1 SDFHx1_ASAP7_75t_L + FIXED ( 45630 9720 ) N ;
    - spare_g02_icg_0 ICGx3_ASAP7_75t_L + FIXED ( 47250 9720 ) N ;
    - spare_g02_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 48870 9720 ) N ;
    - spare_g02_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 50490 9720 ) N ;
    - spare_g02_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 52110 9720 ) N ;
    - spare_g02_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 44010 9990 ) FS ;
    - spare_g02_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 45630 9990 ) FS ;
    - spare_g02_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 47250 9990 ) FS ;
    - spare_g02_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 48870 9990 ) FS ;
    - spare_g02_inv_0 INVx4_ASAP7_75t_R + FIXED ( 50490 9990 ) FS ;
    - spare_g02_inv_1 INVx4_ASAP7_75t_R + FIXED ( 52110 9990 ) FS ;
    - spare_g02_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 44010 10260 ) N ;
    - spare_g02_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 45630 10260 ) N ;
    - spare_g02_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 47250 10260 ) N ;
    - spare_g02_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 48870 10260 ) N ;
    - spare_g03_sdf_0 SDFHx1_ASAP7_75t_L + FIXED ( 44010 27540 ) N ;
    - spare_g03_sdf_1 SDFHx1_ASAP7_75t_L + FIXED ( 45630 27540 ) N ;
    - spare_g03_icg_0 ICGx3_ASAP7_75t_L + FIXED ( 47250 27540 ) N ;
    - spare_g03_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 48870 27540 ) N ;
    - spare_g03_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 50490 27540 ) N ;
    - spare_g03_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 52110 27540 ) N ;
    - spare_g03_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 44010 27810 ) FS ;
    - spare_g03_aoi22_0 AOI22x1_ASAP7_75t_R + FIXED ( 45630 27810 ) FS ;
    - spare_g03_oai22_0 OAI22x1_ASAP7_75t_R + FIXED ( 47250 27810 ) FS ;
    - spare_g03_xor2_0 XOR2x1_ASAP7_75t_R + FIXED ( 48870 27810 ) FS ;
    - spare_g03_inv_0 INVx4_ASAP7_75t_R + FIXED ( 50490 27810 ) FS ;
    - spare_g03_inv_1 INVx4_ASAP7_75t_R + FIXED ( 52110 27810 ) FS ;
    - spare_g03_buf_0 BUFx4_ASAP7_75t_R + FIXED ( 44010 28080 ) N ;
    - spare_g03_buf_1 BUFx4_ASAP7_75t_R + FIXED ( 45630 28080 ) N ;
    - spare_g03_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 47250 28080 ) N ;
    - spare_g03_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 48870 28080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) E ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 21000 ) E ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 22000 ) E ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 12 ;
    - clk ( PIN clk ) ( u_live_reg CLK ) ( spare_g00_sdf_0 CLK ) + USE SIGNAL ;
    - din ( PIN din ) ( u_live_buf A ) + USE SIGNAL ;
    - n_live ( u_live_buf Y ) ( u_live_reg D ) ( spare_g00_inv_0 A )
      + USE SIGNAL
      + ROUTED M2 ( 3213 1215 ) ( 4185 * )
      NEW M1 ( 3213 1215 ) VIA12 ;
    - dout ( PIN dout ) ( u_live_reg QN ) + USE SIGNAL ;
    - spare_g00_lo ( spare_g00_tielo_0 L ) ( spare_g00_sdf_0 SE ) ( spare_g00_sdf_0 SI ) ( spare_g00_sdf_1 CLK ) ( spare_g00_sdf_1 D ) ( spare_g00_sdf_1 SE )
      ( spare_g00_sdf_1 SI ) ( spare_g00_icg_0 CLK ) ( spare_g00_icg_0 ENA ) ( spare_g00_icg_0 SE ) ( spare_g00_nand2_0 A ) ( spare_g00_nand2_0 B )
      ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B ) ( spare_g00_nor2_1 A ) ( spare_g00_nor2_1 B )
      ( spare_g00_aoi22_0 A1 ) ( spare_g00_aoi22_0 A2 ) ( spare_g00_aoi22_0 B1 ) ( spare_g00_aoi22_0 B2 ) ( spare_g00_oai22_0 A2 ) ( spare_g00_xor2_0 A )
      ( spare_g00_xor2_0 B ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A ) ( spare_g00_buf_1 A ) + USE SIGNAL ;
    - spare_g01_lo ( spare_g01_tielo_0 L ) ( spare_g01_sdf_0 CLK ) ( spare_g01_sdf_0 D ) ( spare_g01_sdf_0 SE ) ( spare_g01_sdf_0 SI ) ( spare_g01_sdf_1 CLK )
      ( spare_g01_sdf_1 D ) ( spare_g01_sdf_1 SE ) ( spare_g01_sdf_1 SI ) ( spare_g01_icg_0 CLK ) ( spare_g01_icg_0 ENA ) ( spare_g01_icg_0 SE )
      ( spare_g01_nand2_0 A ) ( spare_g01_nand2_0 B ) ( spare_g01_nand2_1 A ) ( spare_g01_nand2_1 B ) ( spare_g01_nor2_0 A ) ( spare_g01_nor2_0 B )
      ( spare_g01_nor2_1 A ) ( spare_g01_nor2_1 B ) ( spare_g01_aoi22_0 A1 ) ( spare_g01_aoi22_0 A2 ) ( spare_g01_aoi22_0 B1 ) ( spare_g01_aoi22_0 B2 )
      ( spare_g01_oai22_0 A1 ) ( spare_g01_oai22_0 A2 ) ( spare_g01_oai22_0 B1 ) ( spare_g01_oai22_0 B2 ) ( spare_g01_xor2_0 A ) ( spare_g01_xor2_0 B )
      ( spare_g01_inv_0 A ) ( spare_g01_inv_1 A ) ( spare_g01_buf_0 A ) ( spare_g01_buf_1 A ) + USE SIGNAL ;
    - spare_g02_lo ( spare_g02_tielo_0 L ) ( spare_g02_sdf_0 CLK ) ( spare_g02_sdf_0 D ) ( spare_g02_sdf_0 SE ) ( spare_g02_sdf_0 SI ) ( spare_g02_sdf_1 CLK )
      ( spare_g02_sdf_1 D ) ( spare_g02_sdf_1 SE ) ( spare_g02_sdf_1 SI ) ( spare_g02_icg_0 CLK ) ( spare_g02_icg_0 ENA ) ( spare_g02_icg_0 SE )
      ( spare_g02_nand2_0 A ) ( spare_g02_nand2_0 B ) ( spare_g02_nand2_1 A ) ( spare_g02_nand2_1 B ) ( spare_g02_nor2_0 A ) ( spare_g02_nor2_0 B )
      ( spare_g02_nor2_1 A ) ( spare_g02_nor2_1 B ) ( spare_g02_aoi22_0 A1 ) ( spare_g02_aoi22_0 A2 ) ( spare_g02_aoi22_0 B1 ) ( spare_g02_aoi22_0 B2 )
      ( spare_g02_oai22_0 A1 ) ( spare_g02_oai22_0 A2 ) ( spare_g02_oai22_0 B1 ) ( spare_g02_oai22_0 B2 ) ( spare_g02_xor2_0 A ) ( spare_g02_xor2_0 B )
      ( spare_g02_inv_0 A ) ( spare_g02_inv_1 A ) ( spare_g02_buf_0 A ) ( spare_g02_buf_1 A ) + USE SIGNAL ;
    - spare_g03_lo ( spare_g03_tielo_0 L ) ( spare_g03_sdf_0 CLK ) ( spare_g03_sdf_0 D ) ( spare_g03_sdf_0 SE ) ( spare_g03_sdf_0 SI ) ( spare_g03_sdf_1 CLK )
      ( spare_g03_sdf_1 D ) ( spare_g03_sdf_1 SE ) ( spare_g03_sdf_1 SI ) ( spare_g03_icg_0 CLK ) ( spare_g03_icg_0 ENA ) ( spare_g03_icg_0 SE )
      ( spare_g03_nand2_0 A ) ( spare_g03_nand2_0 B ) ( spare_g03_nand2_1 A ) ( spare_g03_nand2_1 B ) ( spare_g03_nor2_0 A ) ( spare_g03_nor2_0 B )
      ( spare_g03_nor2_1 A ) ( spare_g03_nor2_1 B ) ( spare_g03_aoi22_0 A1 ) ( spare_g03_aoi22_0 A2 ) ( spare_g03_aoi22_0 B1 ) ( spare_g03_aoi22_0 B2 )
      ( spare_g03_oai22_0 A1 ) ( spare_g03_oai22_0 A2 ) ( spare_g03_oai22_0 B1 ) ( spare_g03_oai22_0 B2 ) ( spare_g03_xor2_0 A ) ( spare_g03_xor2_0 B )
      ( spare_g03_inv_0 A ) ( spare_g03_inv_1 A ) ( spare_g03_buf_0 A ) ( spare_g03_buf_1 A ) + USE SIGNAL ;
    - n_stall_next ( spare_g00_sdf_0 D ) ( spare_g00_oai22_0 Y ) + USE SIGNAL ;
    - n_stall_q ( spare_g00_sdf_0 QN ) ( spare_g00_oai22_0 B1 ) + USE SIGNAL ;
    - n_stall_a ( spare_g00_oai22_0 A1 ) ( spare_g00_inv_0 Y ) + USE SIGNAL ;
    - spare_g00_hi ( spare_g00_oai22_0 B2 ) ( spare_g00_tiehi_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
