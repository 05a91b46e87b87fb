VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 70000 ) ;
ROW ROW_0 asap7sc7p5t 1080 0 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 270 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 540 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 810 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 1350 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 1620 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 1890 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 2160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 2430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 2700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 2970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 3240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 3510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 3780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 4050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 4320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 4590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 4860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 5130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 5400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 5670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 5940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 6210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 6480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 6750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 7020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 7290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 7560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 7830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 8100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 8370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 8640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 8910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 9180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 9450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 9720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 9990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 10260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 10530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 10800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 11070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 11340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 11610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 11880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 12150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 12420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 12690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 12960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 13230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 13500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 13770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 14040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 14310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 14580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 14850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 15120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 15390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 15660 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 15930 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 16200 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 16470 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 16740 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 17010 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 17280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 17550 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 17820 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 18090 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 18360 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 18630 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 18900 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 19170 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 19440 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 19710 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 19980 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 20250 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 20520 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 20790 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 21060 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 21330 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 21600 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 21870 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 22140 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 22410 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 22680 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 22950 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 23220 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 23490 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 23760 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 24030 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 24300 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 24570 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 24840 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 25110 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 25380 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 25650 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 25920 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 26190 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 26460 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 26730 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 27000 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 27270 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 27540 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 27810 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 28080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 28350 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 28620 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 28890 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 29160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 29430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 29700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 29970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 30240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 30510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 30780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 31050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 31320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 31590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 31860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 32130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 32400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 32670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 32940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 33210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 33480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 33750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 34020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 34290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 34560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 34830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 35100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 35370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 35640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 35910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 36180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 36450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 36720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 36990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 37260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 37530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 37800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 38070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 38340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 38610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 38880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 39150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 39420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 39690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 39960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 40230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 40500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 40770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 41040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 41310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 41580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 41850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 42120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 42390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 42660 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 42930 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 43200 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 43470 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 43740 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 44010 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 44280 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 44550 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 44820 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 45090 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 45360 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 45630 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 45900 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 46170 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 46440 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 46710 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 46980 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 47250 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 47520 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 47790 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 48060 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 48330 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 48600 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 48870 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 49140 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 49410 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 49680 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 49950 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 50220 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 50490 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 50760 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 51030 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 51300 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 51570 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 51840 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 52110 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 52380 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 52650 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 52920 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 53190 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 53460 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 53730 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 54000 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 54270 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 54540 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 54810 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 55080 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 55350 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 55620 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 55890 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 56160 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 56430 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 56700 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 56970 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 57240 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 57510 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 57780 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 58050 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 58320 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 58590 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 58860 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 59130 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 59400 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 59670 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 59940 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 60210 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 60480 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 60750 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 61020 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 61290 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 61560 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 61830 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 62100 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 62370 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 62640 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 62910 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 63180 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 63450 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 63720 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 63990 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 64260 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 64530 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 64800 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 65070 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 65340 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 65610 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 65880 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 66150 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 66420 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 66690 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 66960 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 67230 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 67500 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 67770 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 68040 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 68310 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 68580 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 68850 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 69120 N DO 720 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 69390 FS DO 720 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 69660 N DO 720 BY 1 STEP 54 0 ;
COMPONENTS 29 ;
- u_banks.phase0_bank0 fakeregfile_128x64 + FIXED ( 12000 36180 ) FN ;
- u_banks.phase0_bank1 fakeregfile_128x64 + FIXED ( 24360 36180 ) N ;
- u_banks.phase1_bank0 fakeregfile_128x64 + FIXED ( 12000 0 ) FN ;
- u_banks.phase1_bank1 fakeregfile_128x64 + FIXED ( 24360 0 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 11880 ) N ;
- TAP_2 TAPCELL_ASAP7_75t_R + PLACED ( 1080 22680 ) N ;
- TAP_3 TAPCELL_ASAP7_75t_R + PLACED ( 1080 33480 ) N ;
- TAP_4 TAPCELL_ASAP7_75t_R + PLACED ( 1080 44280 ) N ;
- TAP_5 TAPCELL_ASAP7_75t_R + PLACED ( 1080 55080 ) N ;
- TAP_6 TAPCELL_ASAP7_75t_R + PLACED ( 1080 65880 ) N ;
- clock_buffer BUFx4f_ASAP7_75t_R + PLACED ( 2160 5400 ) N ;
- clock_gate ICGx1_ASAP7_75t_R + PLACED ( 2160 7560 ) N ;
- stage0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 9720 ) N ;
- stage1 SDFHx1_ASAP7_75t_R + PLACED ( 2160 11880 ) N ;
- chain_buffer BUFx2_ASAP7_75t_SL + PLACED ( 2160 14040 ) N ;
- stage2 SDFHx1_ASAP7_75t_R + PLACED ( 2160 16200 ) N ;
- stage3 SDFHx1_ASAP7_75t_R + PLACED ( 2160 18360 ) N ;
- stage4 SDFHx1_ASAP7_75t_R + PLACED ( 2160 20520 ) N ;
- stage5 SDFHx1_ASAP7_75t_R + PLACED ( 2160 22680 ) N ;
- invert0 INVx1_ASAP7_75t_SL + PLACED ( 2160 24840 ) N ;
- combine0 AND2x2_ASAP7_75t_SL + PLACED ( 2160 27000 ) N ;
- combine1 AND2x2_ASAP7_75t_R + PLACED ( 2160 29160 ) N ;
- drive0 BUFx2_ASAP7_75t_R + PLACED ( 2160 31320 ) N ;
- drive1 BUFx2_ASAP7_75t_R + PLACED ( 2160 33480 ) N ;
- drive2 BUFx2_ASAP7_75t_L + PLACED ( 2160 35640 ) N ;
- invert1 INVx1_ASAP7_75t_L + PLACED ( 2160 37800 ) N ;
- decap0 DECAPx10_ASAP7_75t_R + PLACED ( 5400 8100 ) N ;
- filler0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 8370 ) N ;
END COMPONENTS
PINS 12 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 4000 ) N ;
- rst + NET rst + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 9636 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 15273 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20909 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 26545 ) N ;
- data_in[0] + NET data_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 32182 ) N ;
- data_in[1] + NET data_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 37818 ) N ;
- data_in[2] + NET data_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 43455 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 49091 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 54727 ) N ;
- data_out[0] + NET data_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 60364 ) N ;
- data_out[1] + NET data_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 66000 ) N ;
END PINS
NETS 20 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- rst ( PIN rst ) ( combine1 A ) ;
- scan_en ( PIN scan_en ) ( clock_gate SE ) ( stage0 SE ) ( stage1 SE ) ( stage2 SE ) ( stage3 SE ) ( stage4 SE ) ( stage5 SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( stage0 SI ) ;
- scan_in[1] ( PIN scan_in[1] ) ( stage3 SI ) ;
- data_in[0] ( PIN data_in[0] ) ( clock_gate ENA ) ;
- data_in[1] ( PIN data_in[1] ) ( stage0 D ) ( stage2 D ) ( stage4 D ) ;
- data_in[2] ( PIN data_in[2] ) ( stage1 D ) ( stage3 D ) ( stage5 D ) ;
- scan_out[0] ( PIN scan_out[0] ) ( stage2 QN ) ;
- scan_out[1] ( PIN scan_out[1] ) ( stage5 QN ) ;
- data_out[0] ( PIN data_out[0] ) ( combine0 Y ) ;
- data_out[1] ( PIN data_out[1] ) ( combine1 Y ) ;
- clk_buffered ( stage0 CLK ) ( stage1 CLK ) ( stage2 CLK ) ( clock_gate CLK ) ( clock_buffer Y ) ;
- clk_gated ( clock_gate GCLK ) ( stage3 CLK ) ( stage4 CLK ) ( stage5 CLK ) ;
- q0 ( stage0 QN ) ( stage1 SI ) ( invert0 A ) ;
- q1 ( stage1 QN ) ( chain_buffer A ) ;
- q1_buffered ( chain_buffer Y ) ( stage2 SI ) ;
- q3 ( stage3 QN ) ( stage4 SI ) ( combine0 B ) ;
- q4 ( stage4 QN ) ( stage5 SI ) ( combine1 B ) ;
- q0_inverted ( invert0 Y ) ( combine0 A ) ;
END NETS
END DESIGN
