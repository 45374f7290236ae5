VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN violet_host ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 99900 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12420 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12690 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 0 12960 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 0 13230 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 0 13500 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 0 13770 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 0 14040 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 0 14310 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 0 14580 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 0 14850 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 0 15120 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 0 15390 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 0 15660 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 0 15930 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 0 16200 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 0 16470 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 0 16740 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 0 17010 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 0 17280 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 0 17550 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 0 17820 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 0 18090 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 0 18360 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 0 18630 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 0 18900 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 0 19170 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 0 19440 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 0 19710 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 0 19980 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 0 20250 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 0 20520 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 0 20790 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 0 21060 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 0 21330 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 0 21600 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 0 21870 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 0 22140 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 0 22410 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 0 22680 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 0 22950 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 0 23220 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 0 23490 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 0 23760 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 0 24030 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 0 24300 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 0 24570 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 0 24840 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 0 25110 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 0 25380 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 0 25650 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 0 25920 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 0 26190 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 0 26460 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 0 26730 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 0 27000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 0 27270 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 0 27540 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 0 27810 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 0 28080 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 0 28350 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 0 28620 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 0 28890 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 0 29160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 0 29430 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 0 29700 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 0 29970 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 0 30240 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 0 30510 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 0 30780 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 0 31050 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 0 31320 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 0 31590 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 0 31860 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 0 32130 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 0 32400 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 0 32670 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 0 32940 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 0 33210 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 0 33480 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 0 33750 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 0 34020 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 0 34290 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 0 34560 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 0 34830 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 0 35100 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 0 35370 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 0 35640 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 0 35910 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 0 36180 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 0 36450 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 0 36720 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 0 37260 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 0 37530 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 0 37800 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 0 38070 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 0 38340 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 0 38610 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 0 38880 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 0 39150 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 0 39420 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 0 39690 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 0 39960 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 0 40230 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 0 40500 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 0 40770 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 0 41040 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 0 41310 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 0 41580 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 0 41850 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 0 42120 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 0 42390 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 0 42660 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 0 42930 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 0 43200 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 0 43470 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 0 43740 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 0 44010 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 0 44280 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 0 44550 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 0 44820 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 0 45090 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 0 45360 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 0 45630 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 0 45900 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 0 46170 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 0 46440 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 0 46710 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 0 46980 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 0 47250 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 0 47520 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 0 47790 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 0 48060 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 0 48330 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 0 48600 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 0 48870 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 0 49140 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 0 49410 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 0 49680 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 0 49950 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 0 50220 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 0 50490 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 0 50760 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 0 51030 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 0 51300 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 0 51570 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 0 51840 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 0 52110 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 0 52380 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 0 52650 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 0 52920 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 0 53190 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 0 53460 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 0 53730 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 0 54000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 0 54270 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 0 54540 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 0 54810 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 0 55080 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 0 55350 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 0 55620 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 0 55890 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 0 56160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 0 56430 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 0 56700 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 0 56970 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 0 57240 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 0 57510 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 0 57780 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 0 58050 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 0 58320 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 0 58590 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 0 58860 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 0 59130 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 0 59400 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 0 59670 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 0 59940 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 0 60210 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 0 60480 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 0 60750 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 0 61020 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 0 61290 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 0 61560 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 0 61830 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 0 62100 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 0 62370 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 0 62640 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 0 62910 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 0 63180 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 0 63450 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 0 63720 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 0 63990 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 0 64260 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 0 64530 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 0 64800 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 0 65070 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 0 65340 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 0 65610 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 0 65880 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 0 66150 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 0 66420 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 0 66690 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 0 66960 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 0 67230 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 0 67500 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 0 67770 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 0 68040 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 0 68310 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 0 68580 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 0 68850 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 0 69120 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 0 69390 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 0 69660 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 0 69930 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 0 70200 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 0 70470 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 0 70740 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 0 71010 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 0 71280 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 0 71550 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 0 71820 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 0 72090 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 0 72360 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 0 72630 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 0 72900 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 0 73170 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 0 73440 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 0 73710 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 0 73980 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 0 74250 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 0 74520 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 0 74790 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 0 75060 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 0 75330 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 0 75600 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 0 75870 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 0 76140 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 0 76410 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 0 76680 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 0 76950 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 0 77220 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 0 77490 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 0 77760 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 0 78030 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 0 78300 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 0 78570 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 0 78840 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 0 79110 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 0 79380 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 0 79650 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 0 79920 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 0 80190 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 0 80460 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 0 80730 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 0 81000 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 0 81270 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 0 81540 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 0 81810 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 0 82080 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 0 82350 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 0 82620 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 0 82890 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 0 83160 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 0 83430 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 0 83700 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 0 83970 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 0 84240 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 0 84510 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 0 84780 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 0 85050 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 0 85320 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 0 85590 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t 0 85860 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t 0 86400 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t 0 86670 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t 0 86940 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t 0 87210 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t 0 87480 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t 0 87750 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t 0 88020 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t 0 88290 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t 0 88560 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t 0 88830 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t 0 89100 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t 0 89370 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t 0 89640 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t 0 89910 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t 0 90180 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t 0 90450 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t 0 90720 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t 0 90990 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t 0 91260 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t 0 91530 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t 0 91800 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t 0 92070 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t 0 92340 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t 0 92610 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t 0 92880 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t 0 93150 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t 0 93420 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t 0 93690 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t 0 93960 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t 0 94230 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t 0 94500 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t 0 94770 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t 0 95040 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t 0 95310 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t 0 95580 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t 0 95850 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t 0 96120 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t 0 96390 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t 0 96660 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t 0 96930 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t 0 97200 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t 0 97470 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t 0 97740 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t 0 98010 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t 0 98280 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t 0 98550 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t 0 98820 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t 0 99090 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t 0 99360 N DO 1851 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t 0 99630 N DO 1851 BY 1 STEP 54 0 ;
REGIONS 0 ;
END REGIONS
COMPONENTS 70 ;
    - u_sched.logic0 LOGIC10_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_sched.logic1 LOGIC10_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
    - u_sched.logic2 LOGIC10_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - u_sched.logic3 LOGIC10_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - u_sched.logic4 LOGIC10_ASAP7_75t_R + PLACED ( 40000 0 ) N ;
    - u_sched.logic5 LOGIC10_ASAP7_75t_R + PLACED ( 50000 0 ) N ;
    - u_sched.logic6 LOGIC10_ASAP7_75t_R + PLACED ( 60000 0 ) N ;
    - u_sched.logic7 LOGIC10_ASAP7_75t_R + PLACED ( 70000 0 ) N ;
    - u_sched.logic8 LOGIC10_ASAP7_75t_R + PLACED ( 80000 0 ) N ;
    - u_sched.logic9 LOGIC10_ASAP7_75t_R + PLACED ( 90000 0 ) N ;
    - u_sched.logic10 LOGIC10_ASAP7_75t_R + PLACED ( 0 10000 ) N ;
    - u_sched.logic11 LOGIC10_ASAP7_75t_R + PLACED ( 10000 10000 ) N ;
    - u_sched.logic12 LOGIC10_ASAP7_75t_R + PLACED ( 20000 10000 ) N ;
    - u_sched.logic13 LOGIC10_ASAP7_75t_R + PLACED ( 30000 10000 ) N ;
    - u_sched.logic14 LOGIC10_ASAP7_75t_R + PLACED ( 40000 10000 ) N ;
    - u_sched.logic15 LOGIC10_ASAP7_75t_R + PLACED ( 50000 10000 ) N ;
    - u_sched.logic16 LOGIC10_ASAP7_75t_R + PLACED ( 60000 10000 ) N ;
    - u_sched.logic17 LOGIC10_ASAP7_75t_R + PLACED ( 70000 10000 ) N ;
    - u_sched.logic18 LOGIC10_ASAP7_75t_R + PLACED ( 80000 10000 ) N ;
    - u_sched.logic19 LOGIC10_ASAP7_75t_R + PLACED ( 90000 10000 ) N ;
    - u_sched.logic20 LOGIC10_ASAP7_75t_R + PLACED ( 0 20000 ) N ;
    - u_sched.logic21 LOGIC10_ASAP7_75t_R + PLACED ( 10000 20000 ) N ;
    - u_sched.logic22 LOGIC10_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;
    - u_sched.logic23 LOGIC10_ASAP7_75t_R + PLACED ( 30000 20000 ) N ;
    - u_sched.logic24 LOGIC10_ASAP7_75t_R + PLACED ( 40000 20000 ) N ;
    - u_sched.logic25 LOGIC10_ASAP7_75t_R + PLACED ( 50000 20000 ) N ;
    - u_sched.logic26 LOGIC10_ASAP7_75t_R + PLACED ( 60000 20000 ) N ;
    - u_sched.logic27 LOGIC10_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
    - u_sched.logic28 LOGIC10_ASAP7_75t_R + PLACED ( 80000 20000 ) N ;
    - u_sched.logic29 LOGIC10_ASAP7_75t_R + PLACED ( 90000 20000 ) N ;
    - u_sched.logic30 LOGIC10_ASAP7_75t_R + PLACED ( 0 30000 ) N ;
    - u_sched.logic31 LOGIC10_ASAP7_75t_R + PLACED ( 10000 30000 ) N ;
    - u_sched.logic32 LOGIC10_ASAP7_75t_R + PLACED ( 20000 30000 ) N ;
    - u_sched.logic33 LOGIC10_ASAP7_75t_R + PLACED ( 30000 30000 ) N ;
    - u_sched.logic34 LOGIC10_ASAP7_75t_R + PLACED ( 40000 30000 ) N ;
    - u_sched.logic35 LOGIC10_ASAP7_75t_R + PLACED ( 50000 30000 ) N ;
    - u_sched.logic36 LOGIC10_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_sched.logic37 LOGIC10_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;
    - u_sched.logic38 LOGIC10_ASAP7_75t_R + PLACED ( 80000 30000 ) N ;
    - u_sched.logic39 LOGIC10_ASAP7_75t_R + PLACED ( 90000 30000 ) N ;
    - u_sched.logic40 LOGIC10_ASAP7_75t_R + PLACED ( 0 40000 ) N ;
    - u_sched.logic41 LOGIC10_ASAP7_75t_R + PLACED ( 10000 40000 ) N ;
    - u_sched.logic42 LOGIC10_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - u_sched.logic43 LOGIC10_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - u_sched.logic44 LOGIC10_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - u_sched.logic45 LOGIC10_ASAP7_75t_R + PLACED ( 50000 40000 ) N ;
    - u_sched.logic46 LOGIC10_ASAP7_75t_R + PLACED ( 60000 40000 ) N ;
    - u_sched.logic47 LOGIC10_ASAP7_75t_R + PLACED ( 70000 40000 ) N ;
    - u_sched.logic48 LOGIC10_ASAP7_75t_R + PLACED ( 80000 40000 ) N ;
    - u_sched.logic49 LOGIC10_ASAP7_75t_R + PLACED ( 90000 40000 ) N ;
    - u_sched.logic50 LOGIC10_ASAP7_75t_R + PLACED ( 0 50000 ) N ;
    - u_sched.logic51 LOGIC10_ASAP7_75t_R + PLACED ( 10000 50000 ) N ;
    - u_sched.logic52 LOGIC10_ASAP7_75t_R + PLACED ( 20000 50000 ) N ;
    - u_sched.logic53 LOGIC10_ASAP7_75t_R + PLACED ( 30000 50000 ) N ;
    - u_sched.logic54 LOGIC10_ASAP7_75t_R + PLACED ( 40000 50000 ) N ;
    - u_sched.logic55 LOGIC10_ASAP7_75t_R + PLACED ( 50000 50000 ) N ;
    - u_sched.logic56 LOGIC10_ASAP7_75t_R + PLACED ( 60000 50000 ) N ;
    - u_sched.logic57 LOGIC10_ASAP7_75t_R + PLACED ( 70000 50000 ) N ;
    - u_sched.logic58 LOGIC10_ASAP7_75t_R + PLACED ( 80000 50000 ) N ;
    - u_sched.logic59 LOGIC10_ASAP7_75t_R + PLACED ( 90000 50000 ) N ;
    - u_sched.logic60 LOGIC10_ASAP7_75t_R + PLACED ( 0 60000 ) N ;
    - u_sched.logic61 LOGIC10_ASAP7_75t_R + PLACED ( 10000 60000 ) N ;
    - u_sched.logic62 LOGIC10_ASAP7_75t_R + PLACED ( 20000 60000 ) N ;
    - u_sched.logic63 LOGIC10_ASAP7_75t_R + PLACED ( 30000 60000 ) N ;
    - u_sched.logic64 LOGIC10_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
    - u_sched.logic65 LOGIC10_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
    - u_sched.logic66 LOGIC10_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_sched.logic67 LOGIC10_ASAP7_75t_R + PLACED ( 70000 60000 ) N ;
    - u_sched.logic68 LOGIC10_ASAP7_75t_R + PLACED ( 80000 60000 ) N ;
    - u_sched.logic69 LOGIC10_ASAP7_75t_R + PLACED ( 90000 60000 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER M7 ( -272 -86000 ) ( 272 86000 ) + FIXED ( 10000 87075 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER M7 ( -272 -86000 ) ( 272 86000 ) + FIXED ( 14000 87075 ) N ;
END PINS
BLOCKAGES 0 ;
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
