# generated-by: laypnr 0.25.0 source=a6fef608b6be
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO icf_lane
  FOREIGN icf_lane 0 0 ;
  CLASS BLOCK ;
  SIZE 1135.2 BY 1859.76 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 7.066000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 31.977000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.990902 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.363007 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  909.5 1859.04 909.7 1859.76 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.217000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 158.656500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 197.217211 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 890.384616 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1093.82 1859.04 1094.02 1859.76 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 22.281000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 100.444500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 127.289154 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 575.708357 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1065.98 1859.04 1066.18 1859.76 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 65.463900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 294.763500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.716381 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 43.104594 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1086.14 1859.04 1086.34 1859.76 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.329000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 127.660500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 159.098783 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 718.851688 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1083.26 1859.04 1083.46 1859.76 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.297000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.016500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 241.137245 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 1087.991146 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1096.7 1859.04 1096.9 1859.76 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 67.323900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 303.133500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 5.196735 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 27.266188 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1046.78 1859.04 1046.98 1859.76 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.705000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 151.852500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 188.849751 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 852.731046 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1105.34 1859.04 1105.54 1859.76 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.683900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 160.753500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.450748 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 41.909242 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1082.3 1859.04 1082.5 1859.76 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.627900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.114000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 12.001500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.193000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 365.231185 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1647.415606 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1090.94 1859.04 1091.14 1859.76 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.377000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 154.876500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 192.568623 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 869.465966 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1067.9 1859.04 1068.1 1859.76 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.353000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 141.268500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 184.400388 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 832.708910 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1089.98 1859.04 1090.18 1859.76 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.241000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 154.264500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 191.815994 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 866.079137 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1088.06 1859.04 1088.26 1859.76 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.865000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 148.072500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 185.861373 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 839.283343 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1098.62 1859.04 1098.82 1859.76 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40.219900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 181.165500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1095.74 1859.04 1095.94 1859.76 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.643900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 160.573500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.200609 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.783620 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1094.78 1859.04 1094.98 1859.76 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 38.571900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 173.749500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1085.18 1859.04 1085.38 1859.76 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 195.667682 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 883.411733 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1097.66 1859.04 1097.86 1859.76 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.123900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.650000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 9.733500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.105000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 162.363310 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 734.515772 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1068.86 1859.04 1069.06 1859.76 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.965000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 157.522500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 211.694245 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 955.531268 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1092.86 1859.04 1093.06 1859.76 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.299900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 5.626000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 15.025500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 25.497000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 377.399281 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1702.177643 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1104.38 1859.04 1104.58 1859.76 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 60.463900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 272.263500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 13.099336 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 62.827892 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1099.58 1859.04 1099.78 1859.76 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.569000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 155.740500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 194.760100 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 879.327615 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1069.82 1859.04 1070.02 1859.76 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.431900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 159.619500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 29.037355 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 134.548977 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1107.26 1859.04 1107.46 1859.76 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.599900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 160.375500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 20.669895 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 96.895407 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1106.3 1859.04 1106.5 1859.76 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.329000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 127.660500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 159.098783 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 718.851688 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1089.02 1859.04 1089.22 1859.76 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.081000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 158.044500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 196.464583 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 886.997787 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1087.1 1859.04 1087.3 1859.76 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 54.655900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 246.127500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 67.000831 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 305.384616 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1084.22 1859.04 1084.42 1859.76 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 204.619951 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 923.680133 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1103.42 1859.04 1103.62 1859.76 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 62.523900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 281.533500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 14.493913 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 69.103487 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1071.74 1859.04 1071.94 1859.76 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.705000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 151.852500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 188.849751 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 852.731046 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1101.5 1859.04 1101.7 1859.76 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 36.523900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 164.533500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 17.415883 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 82.252352 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1102.46 1859.04 1102.66 1859.76 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.547900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 160.141500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1100.54 1859.04 1100.74 1859.76 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1047.74 1859.04 1047.94 1859.76 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 60.411900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 272.029500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 32.291367 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 149.192031 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1111.1 1859.04 1111.3 1859.76 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1075.58 0 1075.78 0.72 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.893000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.698500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1064.06 0 1064.26 0.72 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1109.18 0 1109.38 0.72 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1105.34 0 1105.54 0.72 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1099.58 0 1099.78 0.72 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.796500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1112.06 0 1112.26 0.72 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.797000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.266500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1110.14 0 1110.34 0.72 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1113.02 0 1113.22 0.72 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.961000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.504500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1111.1 0 1111.3 0.72 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1100.54 0 1100.74 0.72 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1108.22 0 1108.42 0.72 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.229000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 5.710500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1088.06 0 1088.26 0.72 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1107.26 0 1107.46 0.72 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.609000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.920500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1104.38 0 1104.58 0.72 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1086.14 0 1086.34 0.72 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1082.3 0 1082.5 0.72 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1093.82 0 1094.02 0.72 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1090.94 0 1091.14 0.72 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1089.98 0 1090.18 0.72 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1077.5 0 1077.7 0.72 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1098.62 0 1098.82 0.72 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1054.46 0 1054.66 0.72 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1087.1 0 1087.3 0.72 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1071.74 0 1071.94 0.72 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1106.3 0 1106.5 0.72 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1115.9 0 1116.1 0.72 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.817000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.356500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1114.94 0 1115.14 0.72 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1116.86 0 1117.06 0.72 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.733000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.978500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1117.82 0 1118.02 0.72 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1118.78 0 1118.98 0.72 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1121.66 0 1121.86 0.72 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1097.66 0 1097.86 0.72 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1079.42 0 1079.62 0.72 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1091.9 0 1092.1 0.72 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.221000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.174500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1076.54 0 1076.74 0.72 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.077000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.026500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1084.22 0 1084.42 0.72 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1061.18 0 1061.38 0.72 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.389000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.930500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1081.34 0 1081.54 0.72 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.557000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.686500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1083.26 0 1083.46 0.72 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.153000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.868500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1080.38 0 1080.58 0.72 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.483900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.730000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 6.853500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.465000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal4 ;
        RECT  1113.98 0 1114.18 0.72 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.965000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.022500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 3.730218 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 16.830025 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1108.22 1859.04 1108.42 1859.76 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.294688 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 80.733260 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  715.58 1859.04 715.78 1859.76 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.193000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 145.048500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 185.330106 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 836.892640 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 1859.04 710.02 1859.76 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 23.793000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 107.248500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 133.996403 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 605.890980 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 1859.04 710.98 1859.76 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 36.477000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 164.326500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 221.124240 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 997.966243 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  964.22 1859.04 964.42 1859.76 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 4.570000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 20.745000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 196.231600 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 886.923077 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1064.06 1859.04 1064.26 1859.76 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5.177000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 23.476500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 0 710.02 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.477000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 146.326500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 0 710.98 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  921.02 0 921.22 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.565000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.222500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1015.1 0 1015.3 0.72 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 18.796500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 26.879635 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 123.865523 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  974.78 1859.04 974.98 1859.76 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1113.7 1858.12 1116.7 1859.76 ;
        RECT  1113.7 0 1116.7 1.64 ;
        RECT  1113.7 0 1116.7 1859.76 ;
        RECT  1068.1 1858.12 1071.1 1859.76 ;
        RECT  1068.1 0 1071.1 1.64 ;
        RECT  1068.1 0 1071.1 1859.76 ;
        RECT  1022.5 1858.12 1025.5 1859.76 ;
        RECT  1022.5 0 1025.5 1.64 ;
        RECT  1022.5 0 1025.5 1859.76 ;
        RECT  976.9 1858.12 979.9 1859.76 ;
        RECT  976.9 0 979.9 1.64 ;
        RECT  976.9 0 979.9 1859.76 ;
        RECT  931.3 1858.12 934.3 1859.76 ;
        RECT  931.3 0 934.3 1.64 ;
        RECT  931.3 0 934.3 1859.76 ;
        RECT  885.7 1858.12 888.7 1859.76 ;
        RECT  885.7 0 888.7 1.64 ;
        RECT  885.7 0 888.7 1859.76 ;
        RECT  840.1 1858.12 843.1 1859.76 ;
        RECT  840.1 0 843.1 1.64 ;
        RECT  840.1 0 843.1 1859.76 ;
        RECT  794.5 1858.12 797.5 1859.76 ;
        RECT  794.5 0 797.5 1.64 ;
        RECT  794.5 0 797.5 1859.76 ;
        RECT  748.9 1858.12 751.9 1859.76 ;
        RECT  748.9 0 751.9 1.64 ;
        RECT  748.9 0 751.9 1859.76 ;
        RECT  703.3 1858.12 706.3 1859.76 ;
        RECT  703.3 0 706.3 1.64 ;
        RECT  703.3 0 706.3 1859.76 ;
        RECT  657.7 1858.12 660.7 1859.76 ;
        RECT  657.7 0 660.7 1.64 ;
        RECT  657.7 0 660.7 1859.76 ;
        RECT  612.1 1858.12 615.1 1859.76 ;
        RECT  612.1 0 615.1 1.64 ;
        RECT  612.1 0 615.1 1859.76 ;
        RECT  566.5 1858.12 569.5 1859.76 ;
        RECT  566.5 0 569.5 1.64 ;
        RECT  566.5 0 569.5 1859.76 ;
        RECT  520.9 1858.12 523.9 1859.76 ;
        RECT  520.9 0 523.9 1.64 ;
        RECT  520.9 0 523.9 1859.76 ;
        RECT  475.3 1858.12 478.3 1859.76 ;
        RECT  475.3 0 478.3 1.64 ;
        RECT  475.3 0 478.3 1859.76 ;
        RECT  429.7 1858.12 432.7 1859.76 ;
        RECT  429.7 0 432.7 1.64 ;
        RECT  429.7 0 432.7 1859.76 ;
        RECT  384.1 1858.12 387.1 1859.76 ;
        RECT  384.1 0 387.1 1.64 ;
        RECT  384.1 0 387.1 1859.76 ;
        RECT  338.5 1858.12 341.5 1859.76 ;
        RECT  338.5 0 341.5 1.64 ;
        RECT  338.5 0 341.5 1859.76 ;
        RECT  292.9 1858.12 295.9 1859.76 ;
        RECT  292.9 0 295.9 1.64 ;
        RECT  292.9 0 295.9 1859.76 ;
        RECT  247.3 1858.12 250.3 1859.76 ;
        RECT  247.3 0 250.3 1.64 ;
        RECT  247.3 0 250.3 1859.76 ;
        RECT  201.7 1858.12 204.7 1859.76 ;
        RECT  201.7 0 204.7 1.64 ;
        RECT  201.7 0 204.7 1859.76 ;
        RECT  156.1 1858.12 159.1 1859.76 ;
        RECT  156.1 0 159.1 1.64 ;
        RECT  156.1 0 159.1 1859.76 ;
        RECT  110.5 1858.12 113.5 1859.76 ;
        RECT  110.5 0 113.5 1.64 ;
        RECT  110.5 0 113.5 1859.76 ;
        RECT  64.9 1858.12 67.9 1859.76 ;
        RECT  64.9 0 67.9 1.64 ;
        RECT  64.9 0 67.9 1859.76 ;
        RECT  19.3 1858.12 22.3 1859.76 ;
        RECT  19.3 0 22.3 1.64 ;
        RECT  19.3 0 22.3 1859.76 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1107.7 1858.12 1110.7 1859.76 ;
        RECT  1107.7 0 1110.7 1.64 ;
        RECT  1107.7 0 1110.7 1859.76 ;
        RECT  1062.1 1858.12 1065.1 1859.76 ;
        RECT  1062.1 0 1065.1 1.64 ;
        RECT  1062.1 0 1065.1 1859.76 ;
        RECT  1016.5 1858.12 1019.5 1859.76 ;
        RECT  1016.5 0 1019.5 1.64 ;
        RECT  1016.5 0 1019.5 1859.76 ;
        RECT  970.9 1858.12 973.9 1859.76 ;
        RECT  970.9 0 973.9 1.64 ;
        RECT  970.9 0 973.9 1859.76 ;
        RECT  925.3 1858.12 928.3 1859.76 ;
        RECT  925.3 0 928.3 1.64 ;
        RECT  925.3 0 928.3 1859.76 ;
        RECT  879.7 1858.12 882.7 1859.76 ;
        RECT  879.7 0 882.7 1.64 ;
        RECT  879.7 0 882.7 1859.76 ;
        RECT  834.1 1858.12 837.1 1859.76 ;
        RECT  834.1 0 837.1 1.64 ;
        RECT  834.1 0 837.1 1859.76 ;
        RECT  788.5 1858.12 791.5 1859.76 ;
        RECT  788.5 0 791.5 1.64 ;
        RECT  788.5 0 791.5 1859.76 ;
        RECT  742.9 1858.12 745.9 1859.76 ;
        RECT  742.9 0 745.9 1.64 ;
        RECT  742.9 0 745.9 1859.76 ;
        RECT  697.3 1858.12 700.3 1859.76 ;
        RECT  697.3 0 700.3 1.64 ;
        RECT  697.3 0 700.3 1859.76 ;
        RECT  651.7 1858.12 654.7 1859.76 ;
        RECT  651.7 0 654.7 1.64 ;
        RECT  651.7 0 654.7 1859.76 ;
        RECT  606.1 1858.12 609.1 1859.76 ;
        RECT  606.1 0 609.1 1.64 ;
        RECT  606.1 0 609.1 1859.76 ;
        RECT  560.5 1858.12 563.5 1859.76 ;
        RECT  560.5 0 563.5 1.64 ;
        RECT  560.5 0 563.5 1859.76 ;
        RECT  514.9 1858.12 517.9 1859.76 ;
        RECT  514.9 0 517.9 1.64 ;
        RECT  514.9 0 517.9 1859.76 ;
        RECT  469.3 1858.12 472.3 1859.76 ;
        RECT  469.3 0 472.3 1.64 ;
        RECT  469.3 0 472.3 1859.76 ;
        RECT  423.7 1858.12 426.7 1859.76 ;
        RECT  423.7 0 426.7 1.64 ;
        RECT  423.7 0 426.7 1859.76 ;
        RECT  378.1 1858.12 381.1 1859.76 ;
        RECT  378.1 0 381.1 1.64 ;
        RECT  378.1 0 381.1 1859.76 ;
        RECT  332.5 1858.12 335.5 1859.76 ;
        RECT  332.5 0 335.5 1.64 ;
        RECT  332.5 0 335.5 1859.76 ;
        RECT  286.9 1858.12 289.9 1859.76 ;
        RECT  286.9 0 289.9 1.64 ;
        RECT  286.9 0 289.9 1859.76 ;
        RECT  241.3 1858.12 244.3 1859.76 ;
        RECT  241.3 0 244.3 1.64 ;
        RECT  241.3 0 244.3 1859.76 ;
        RECT  195.7 1858.12 198.7 1859.76 ;
        RECT  195.7 0 198.7 1.64 ;
        RECT  195.7 0 198.7 1859.76 ;
        RECT  150.1 1858.12 153.1 1859.76 ;
        RECT  150.1 0 153.1 1.64 ;
        RECT  150.1 0 153.1 1859.76 ;
        RECT  104.5 1858.12 107.5 1859.76 ;
        RECT  104.5 0 107.5 1.64 ;
        RECT  104.5 0 107.5 1859.76 ;
        RECT  58.9 1858.12 61.9 1859.76 ;
        RECT  58.9 0 61.9 1.64 ;
        RECT  58.9 0 61.9 1859.76 ;
        RECT  13.3 1858.12 16.3 1859.76 ;
        RECT  13.3 0 16.3 1.64 ;
        RECT  13.3 0 16.3 1859.76 ;
    END
  END VSS
  PIN mbist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.329000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.160500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.814334 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 96.571666 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  742.46 1859.04 742.66 1859.76 ;
    END
  END mbist_start
  PIN mbist_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  722.3 0 722.5 0.72 ;
    END
  END mbist_done
  PIN mbist_fail
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.706800 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  717.5 0 717.7 0.72 ;
    END
  END mbist_fail
  OBS
    LAYER Metal1 ;
     RECT  0 0 1135.2 1859.76 ;
    LAYER Metal2 ;
     RECT  0 0 1135.2 1859.76 ;
    LAYER Metal3 ;
     RECT  0 0 1135.2 1859.76 ;
    LAYER Metal4 ;
     RECT  0 0 1135.2 1859.76 ;
    LAYER Metal5 ;
     RECT  0 0 1135.2 1859.76 ;
    LAYER TopMetal1 ;
     RECT  0 0 1135.2 1859.76 ;
  END
END icf_lane
END LIBRARY
