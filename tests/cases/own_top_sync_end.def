VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN own_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 130000 88000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 61560 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 61830 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 62100 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 62370 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 62640 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 62910 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 63180 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 63450 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 63720 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 63990 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 64260 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 64530 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 64800 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 65070 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 65340 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 65610 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 66420 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 66690 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 66960 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 67230 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 67500 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 68040 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 69120 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 69390 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 69660 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 69930 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 70200 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 70740 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1080 71010 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t 1080 71280 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t 1080 71550 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t 1080 71820 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t 1080 72090 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t 1080 72360 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t 1080 72630 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t 1080 72900 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t 1080 73170 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t 1080 73440 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t 1080 73710 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t 1080 73980 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t 1080 74250 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t 1080 74520 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t 1080 74790 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t 1080 75060 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t 1080 75330 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t 1080 75600 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t 1080 75870 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t 1080 76140 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t 1080 76410 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t 1080 76680 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t 1080 76950 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t 1080 77220 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t 1080 77490 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t 1080 77760 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t 1080 78030 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t 1080 78300 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t 1080 78570 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t 1080 78840 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t 1080 79110 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t 1080 79380 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t 1080 79650 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t 1080 79920 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t 1080 80190 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t 1080 80460 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t 1080 80730 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t 1080 81000 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t 1080 81270 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t 1080 81540 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t 1080 81810 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t 1080 82080 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t 1080 82350 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t 1080 82620 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t 1080 82890 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t 1080 83160 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t 1080 83430 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t 1080 83700 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t 1080 83970 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t 1080 84240 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 1080 84510 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t 1080 84780 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t 1080 85050 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t 1080 85320 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t 1080 85590 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t 1080 85860 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t 1080 86130 FS DO 2367 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t 1080 86400 N DO 2367 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t 1080 86670 FS DO 2367 BY 1 STEP 54 0 ;
COMPONENTS 23 ;
- u_lane0 mcr_lane + FIXED ( 2500 50000 ) FN ;
- u_lane1 mcr_lane + FIXED ( 87500 50000 ) N ;
- u_lane2 mcr_lane + FIXED ( 2500 2000 ) S ;
- u_lane3 mcr_lane + FIXED ( 87500 2000 ) FS ;
- u_disp_store.bank0 fakeregfile_128x64 + FIXED ( 44280 52400 ) S ;
- u_disp_store.bank1 fakeregfile_128x64 + FIXED ( 56640 52400 ) FS ;
- u_disp_store.bank2 fakeregfile_128x64 + FIXED ( 65000 52400 ) S ;
- u_disp_store.bank3 fakeregfile_128x64 + FIXED ( 77360 52400 ) FS ;
- u_disp_store.bank4 fakeregfile_128x64 + FIXED ( 44280 2000 ) FN ;
- u_disp_store.bank5 fakeregfile_128x64 + FIXED ( 56640 2000 ) N ;
- u_disp_store.bank6 fakeregfile_128x64 + FIXED ( 65000 2000 ) FN ;
- u_disp_store.bank7 fakeregfile_128x64 + FIXED ( 77360 2000 ) N ;
- clock_buffer BUFx4f_ASAP7_75t_R + PLACED ( 50004 38880 ) N ;
- u_core_reset.release_stage\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 50004 39960 ) N ;
- u_core_reset.release_stage\[1\] DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 41040 ) N ;
- stage0 SDFHx1_ASAP7_75t_R + PLACED ( 50004 42120 ) N ;
- stage1 SDFHx1_ASAP7_75t_R + PLACED ( 50004 43200 ) N ;
- stage2 SDFHx1_ASAP7_75t_SL + PLACED ( 50004 44280 ) N ;
- bus_stage0 DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 45360 ) N ;
- bus_stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 50004 46440 ) N ;
- drive0 BUFx2_ASAP7_75t_R + PLACED ( 50004 47520 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 48006 38880 ) N ;
- TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 48006 44280 ) N ;
END COMPONENTS
PINS 18 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 40000 ) N ;
- bus_clk + NET bus_clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 41000 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 42000 ) N ;
- bus_rst_n + NET bus_rst_n + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 43000 ) N ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 44000 ) N ;
- cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 45000 ) N ;
- axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 46000 ) N ;
- axi_rvalid + NET axi_rvalid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 47000 ) N ;
- out_tvalid + NET out_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 40000 ) N ;
- out_tready + NET out_tready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 41000 ) N ;
- status_cmd_error + NET status_cmd_error + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 42000 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 43000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 44000 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 45000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 46000 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 130000 47000 ) N ;
- bus_in_valid + NET bus_in_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 88000 ) N ;
- bus_out_valid + NET bus_out_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 0 ) N ;
END PINS
BLOCKAGES 10 ;
- PLACEMENT RECT ( 0 38000 ) ( 42500 42650 ) ;
- PLACEMENT RECT ( 0 45350 ) ( 42500 50000 ) ;
- PLACEMENT RECT ( 42500 36600 ) ( 51750 38000 ) ;
- PLACEMENT RECT ( 78250 36600 ) ( 87500 38000 ) ;
- PLACEMENT RECT ( 42500 50000 ) ( 51750 51400 ) ;
- PLACEMENT RECT ( 78250 50000 ) ( 87500 51400 ) ;
- PLACEMENT RECT ( 0 86000 ) ( 42500 86940 ) ;
- PLACEMENT RECT ( 0 1080 ) ( 42500 2000 ) ;
- PLACEMENT RECT ( 87500 86000 ) ( 130000 86940 ) ;
- PLACEMENT RECT ( 87500 1080 ) ( 130000 2000 ) ;
END BLOCKAGES
NETS 24 ;
- clk ( PIN clk ) ( clock_buffer A ) ;
- bus_clk ( PIN bus_clk ) ( bus_stage0 CLK ) ( bus_stage1 CLK ) ;
- rst_n ( PIN rst_n ) ( drive0 A ) ;
- bus_rst_n ( PIN bus_rst_n ) ;
- cmd_valid ( PIN cmd_valid ) ( stage0 D ) ( stage1 D ) ( stage2 D ) ;
- cmd_ready ( PIN cmd_ready ) ;
- axi_arvalid ( PIN axi_arvalid ) ;
- axi_rvalid ( PIN axi_rvalid ) ;
- out_tvalid ( PIN out_tvalid ) ;
- out_tready ( PIN out_tready ) ;
- status_cmd_error ( PIN status_cmd_error ) ;
- scan_en ( PIN scan_en ) ( stage0 SE ) ( stage1 SE ) ( stage2 SE ) ( u_core_reset.release_stage\[0\] SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_lane0 scan_in[0] ) ;
- scan_in[1] ( PIN scan_in[1] ) ( stage0 SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_lane0 scan_out[0] ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_core_reset.release_stage\[0\] QN ) ;
- bus_in_valid ( PIN bus_in_valid ) ( bus_stage0 D ) ;
- bus_out_valid ( PIN bus_out_valid ) ( bus_stage1 QN ) ;
- clk_buffered ( clock_buffer Y ) ( stage0 CLK ) ( stage1 CLK ) ( stage2 CLK ) ( u_core_reset.release_stage\[0\] CLK ) ( u_core_reset.release_stage\[1\] CLK ) ( u_lane0 clk ) ( u_lane1 clk ) ( u_lane2 clk ) ( u_lane3 clk ) ;
- q0 ( stage0 QN ) ( stage1 SI ) ;
- q1 ( stage1 QN ) ( stage2 SI ) ;
- sync0 ( u_core_reset.release_stage\[1\] D ) ;
- bus0 ( bus_stage0 QN ) ( bus_stage1 D ) ;
- q2 ( stage2 QN ) ( u_core_reset.release_stage\[0\] SI ) ;
END NETS
END DESIGN
