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
  SIZE 1133.28 BY 1855.98 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.934400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 1.334006 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 5.816016 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.055987 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  913.34 1855.26 913.54 1855.98 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.955900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 32.284000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 8.977500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 145.638000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 181.964859 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 823.718872 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1110.14 1855.26 1110.34 1855.98 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 37.207000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 167.791500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 209.790537 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 947.960709 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1109.18 1855.26 1109.38 1855.98 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.772900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 156.654000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.777256 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 43.378528 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  954.62 1855.26 954.82 1855.98 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.711000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 17.059500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 148.080521 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 670.265634 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1126.46 1855.26 1126.66 1855.98 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.971900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 24.764000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 18.049500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 111.798000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 339.231046 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1531.416713 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1121.66 1855.26 1121.86 1855.98 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 39.727000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 179.131500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 223.304649 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 1008.774212 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1112.06 1855.26 1112.26 1855.98 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.971900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.074000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 18.049500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.513000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 321.776010 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1451.751522 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1097.66 1855.26 1097.86 1855.98 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 4.047000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 18.571500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 180.559768 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 816.422247 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1123.58 1855.26 1123.78 1855.98 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 22.171000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 100.129500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 145.673216 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 659.432762 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1122.62 1855.26 1122.82 1855.98 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.485000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 150.862500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 187.632264 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 847.252352 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1031.42 1855.26 1031.62 1855.98 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.247900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 149.791500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 43.979248 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 201.787494 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1011.26 1855.26 1011.46 1855.98 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.879900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 22.684000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.135500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 102.438000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 128.771722 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 584.349751 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1107.26 1855.26 1107.46 1855.98 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 34.255900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 154.327500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 20.138628 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 94.504704 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1035.26 1855.26 1035.46 1855.98 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 37.815900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 170.347500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.450748 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 41.909242 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1032.38 1855.26 1032.58 1855.98 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 40.839900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 183.955500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1013.18 1855.26 1013.38 1855.98 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.123900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 9.850000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 9.733500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 44.505000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 264.599060 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1194.576647 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1017.02 1855.26 1017.22 1855.98 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.299900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 26.842000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 15.025500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 120.969000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 352.125346 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1588.444937 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1094.78 1855.26 1094.98 1855.98 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.367900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.514000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 6.331500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.993000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 200.249309 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 905.002768 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  977.66 1855.26 977.86 1855.98 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 213.288047 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 962.703376 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  989.18 1855.26 989.38 1855.98 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.746000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.537000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 144.300222 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 653.231877 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  976.7 1855.26 976.9 1855.98 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.971900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.130000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 18.049500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.265000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 150.609021 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 681.621473 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  988.22 1855.26 988.42 1855.98 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 33.511900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 150.979500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 23.326232 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 108.848921 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1003.58 1855.26 1003.78 1855.98 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.803900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.722000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 17.293500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 93.429000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 300.692031 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1356.995020 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1106.3 1855.26 1106.5 1855.98 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.109000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 144.670500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 183.271445 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 827.628667 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1020.86 1855.26 1021.06 1855.98 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 35.133000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 158.278500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 196.818761 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 888.591589 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  979.58 1855.26 979.78 1855.98 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 17.829000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 80.410500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 100.991423 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 457.368567 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  949.82 1855.26 950.02 1855.98 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 30.461000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 137.254500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 170.897344 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 771.945214 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  941.18 1855.26 941.38 1855.98 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.123900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 15.706000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 9.733500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 70.857000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 325.582319 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1468.984505 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1108.22 1855.26 1108.42 1855.98 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 17.829000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 80.410500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 100.991423 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 457.368567 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  942.14 1855.26 942.34 1855.98 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 39.533900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 178.258500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.200609 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.783620 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1104.38 1855.26 1104.58 1855.98 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.131900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.150000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 14.269500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 86.355000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 268.185114 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1210.713891 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1105.34 1855.26 1105.54 1855.98 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.787900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.756000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 8.221500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 93.762000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 249.181240 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1126.192585 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1111.1 1855.26 1111.3 1855.98 ;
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
        RECT  969.98 1855.26 970.18 1855.98 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 69.911900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 20.122000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 314.779500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 90.729000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 114.549253 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 519.352518 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1127.42 1855.26 1127.62 1855.98 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1071.74 0 1071.94 0.72 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1054.46 0 1054.66 0.72 ;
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
        RECT  1077.5 0 1077.7 0.72 ;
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
        RECT  1089.98 0 1090.18 0.72 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1074.62 0 1074.82 0.72 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1062.14 0 1062.34 0.72 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1095.74 0 1095.94 0.72 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.796500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1076.54 0 1076.74 0.72 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1099.58 0 1099.78 0.72 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1086.14 0 1086.34 0.72 ;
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
        RECT  1092.86 0 1093.06 0.72 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1088.06 0 1088.26 0.72 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1078.46 0 1078.66 0.72 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.785000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.212500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1065.02 0 1065.22 0.72 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.389000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.930500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1090.94 0 1091.14 0.72 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.221000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.174500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1096.7 0 1096.9 0.72 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1091.9 0 1092.1 0.72 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.657000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.136500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1089.02 0 1089.22 0.72 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.501000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.934500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1109.18 0 1109.38 0.72 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.321000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.624500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1094.78 0 1094.98 0.72 ;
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
        RECT  1106.3 0 1106.5 0.72 ;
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
        RECT  1112.06 0 1112.26 0.72 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1108.22 0 1108.42 0.72 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.553000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.668500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1115.9 0 1116.1 0.72 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.565000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.222500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1102.46 0 1102.66 0.72 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1117.82 0 1118.02 0.72 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1113.02 0 1113.22 0.72 ;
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
        RECT  1069.82 0 1070.02 0.72 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.273000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.408500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1107.26 0 1107.46 0.72 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1119.74 0 1119.94 0.72 ;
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
        RECT  1118.78 0 1118.98 0.72 ;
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
        RECT  1104.38 0 1104.58 0.72 ;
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
        RECT  1101.5 0 1101.7 0.72 ;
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
        RECT  1100.54 0 1100.74 0.72 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1087.1 0 1087.3 0.72 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1098.62 0 1098.82 0.72 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.693000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.298500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1082.3 0 1082.5 0.72 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1110.14 0 1110.34 0.72 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.657000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.136500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1111.1 0 1111.3 0.72 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.221000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.174500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1105.34 0 1105.54 0.72 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.413000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.538500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  1120.7 0 1120.9 0.72 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 3.410395 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 15.390819 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1125.5 1855.26 1125.7 1855.98 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 27.986442 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 128.846154 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  717.5 1855.26 717.7 1855.98 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.973000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 144.058500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 179.264804 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 809.598783 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 1855.26 710.02 1855.98 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.805000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 143.302500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 181.522690 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 819.759270 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 1855.26 710.98 1855.98 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 18.856000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 85.572000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 377.227726 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1704.394024 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  951.74 1855.26 951.94 1855.98 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 45.635900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 25.878000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 205.537500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 116.991000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 147.399281 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 669.169895 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1012.22 1855.26 1012.42 1855.98 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.051900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 139.909500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 86.409000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal5 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 0 710.02 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 145.255500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.241800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 153.031845 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 691.395782 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.447891 LAYER Via4 ;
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
        RECT  950.78 0 950.98 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  972.86 0 973.06 0.72 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 17.722000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 79.929000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal5 ;
    ANTENNAMAXAREACAR 63.640179 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 288.178640 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.458996 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1124.54 1855.26 1124.74 1855.98 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  1113.7 1854.34 1116.7 1855.98 ;
        RECT  1113.7 0 1116.7 1.64 ;
        RECT  1113.7 0 1116.7 1855.98 ;
        RECT  1068.1 1854.34 1071.1 1855.98 ;
        RECT  1068.1 0 1071.1 1.64 ;
        RECT  1068.1 0 1071.1 1855.98 ;
        RECT  1022.5 1854.34 1025.5 1855.98 ;
        RECT  1022.5 0 1025.5 1.64 ;
        RECT  1022.5 0 1025.5 1855.98 ;
        RECT  976.9 1854.34 979.9 1855.98 ;
        RECT  976.9 0 979.9 1.64 ;
        RECT  976.9 0 979.9 1855.98 ;
        RECT  931.3 1854.34 934.3 1855.98 ;
        RECT  931.3 0 934.3 1.64 ;
        RECT  931.3 0 934.3 1855.98 ;
        RECT  885.7 1854.34 888.7 1855.98 ;
        RECT  885.7 0 888.7 1.64 ;
        RECT  885.7 0 888.7 1855.98 ;
        RECT  840.1 1854.34 843.1 1855.98 ;
        RECT  840.1 0 843.1 1.64 ;
        RECT  840.1 0 843.1 1855.98 ;
        RECT  794.5 1854.34 797.5 1855.98 ;
        RECT  794.5 0 797.5 1.64 ;
        RECT  794.5 0 797.5 1855.98 ;
        RECT  748.9 1854.34 751.9 1855.98 ;
        RECT  748.9 0 751.9 1.64 ;
        RECT  748.9 0 751.9 1855.98 ;
        RECT  703.3 1854.34 706.3 1855.98 ;
        RECT  703.3 0 706.3 1.64 ;
        RECT  703.3 0 706.3 1855.98 ;
        RECT  657.7 1854.34 660.7 1855.98 ;
        RECT  657.7 0 660.7 1.64 ;
        RECT  657.7 0 660.7 1855.98 ;
        RECT  612.1 1854.34 615.1 1855.98 ;
        RECT  612.1 0 615.1 1.64 ;
        RECT  612.1 0 615.1 1855.98 ;
        RECT  566.5 1854.34 569.5 1855.98 ;
        RECT  566.5 0 569.5 1.64 ;
        RECT  566.5 0 569.5 1855.98 ;
        RECT  520.9 1854.34 523.9 1855.98 ;
        RECT  520.9 0 523.9 1.64 ;
        RECT  520.9 0 523.9 1855.98 ;
        RECT  475.3 1854.34 478.3 1855.98 ;
        RECT  475.3 0 478.3 1.64 ;
        RECT  475.3 0 478.3 1855.98 ;
        RECT  429.7 1854.34 432.7 1855.98 ;
        RECT  429.7 0 432.7 1.64 ;
        RECT  429.7 0 432.7 1855.98 ;
        RECT  384.1 1854.34 387.1 1855.98 ;
        RECT  384.1 0 387.1 1.64 ;
        RECT  384.1 0 387.1 1855.98 ;
        RECT  338.5 1854.34 341.5 1855.98 ;
        RECT  338.5 0 341.5 1.64 ;
        RECT  338.5 0 341.5 1855.98 ;
        RECT  292.9 1854.34 295.9 1855.98 ;
        RECT  292.9 0 295.9 1.64 ;
        RECT  292.9 0 295.9 1855.98 ;
        RECT  247.3 1854.34 250.3 1855.98 ;
        RECT  247.3 0 250.3 1.64 ;
        RECT  247.3 0 250.3 1855.98 ;
        RECT  201.7 1854.34 204.7 1855.98 ;
        RECT  201.7 0 204.7 1.64 ;
        RECT  201.7 0 204.7 1855.98 ;
        RECT  156.1 1854.34 159.1 1855.98 ;
        RECT  156.1 0 159.1 1.64 ;
        RECT  156.1 0 159.1 1855.98 ;
        RECT  110.5 1854.34 113.5 1855.98 ;
        RECT  110.5 0 113.5 1.64 ;
        RECT  110.5 0 113.5 1855.98 ;
        RECT  64.9 1854.34 67.9 1855.98 ;
        RECT  64.9 0 67.9 1.64 ;
        RECT  64.9 0 67.9 1855.98 ;
        RECT  19.3 1854.34 22.3 1855.98 ;
        RECT  19.3 0 22.3 1.64 ;
        RECT  19.3 0 22.3 1855.98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  1107.7 1854.34 1110.7 1855.98 ;
        RECT  1107.7 0 1110.7 1.64 ;
        RECT  1107.7 0 1110.7 1855.98 ;
        RECT  1062.1 1854.34 1065.1 1855.98 ;
        RECT  1062.1 0 1065.1 1.64 ;
        RECT  1062.1 0 1065.1 1855.98 ;
        RECT  1016.5 1854.34 1019.5 1855.98 ;
        RECT  1016.5 0 1019.5 1.64 ;
        RECT  1016.5 0 1019.5 1855.98 ;
        RECT  970.9 1854.34 973.9 1855.98 ;
        RECT  970.9 0 973.9 1.64 ;
        RECT  970.9 0 973.9 1855.98 ;
        RECT  925.3 1854.34 928.3 1855.98 ;
        RECT  925.3 0 928.3 1.64 ;
        RECT  925.3 0 928.3 1855.98 ;
        RECT  879.7 1854.34 882.7 1855.98 ;
        RECT  879.7 0 882.7 1.64 ;
        RECT  879.7 0 882.7 1855.98 ;
        RECT  834.1 1854.34 837.1 1855.98 ;
        RECT  834.1 0 837.1 1.64 ;
        RECT  834.1 0 837.1 1855.98 ;
        RECT  788.5 1854.34 791.5 1855.98 ;
        RECT  788.5 0 791.5 1.64 ;
        RECT  788.5 0 791.5 1855.98 ;
        RECT  742.9 1854.34 745.9 1855.98 ;
        RECT  742.9 0 745.9 1.64 ;
        RECT  742.9 0 745.9 1855.98 ;
        RECT  697.3 1854.34 700.3 1855.98 ;
        RECT  697.3 0 700.3 1.64 ;
        RECT  697.3 0 700.3 1855.98 ;
        RECT  651.7 1854.34 654.7 1855.98 ;
        RECT  651.7 0 654.7 1.64 ;
        RECT  651.7 0 654.7 1855.98 ;
        RECT  606.1 1854.34 609.1 1855.98 ;
        RECT  606.1 0 609.1 1.64 ;
        RECT  606.1 0 609.1 1855.98 ;
        RECT  560.5 1854.34 563.5 1855.98 ;
        RECT  560.5 0 563.5 1.64 ;
        RECT  560.5 0 563.5 1855.98 ;
        RECT  514.9 1854.34 517.9 1855.98 ;
        RECT  514.9 0 517.9 1.64 ;
        RECT  514.9 0 517.9 1855.98 ;
        RECT  469.3 1854.34 472.3 1855.98 ;
        RECT  469.3 0 472.3 1.64 ;
        RECT  469.3 0 472.3 1855.98 ;
        RECT  423.7 1854.34 426.7 1855.98 ;
        RECT  423.7 0 426.7 1.64 ;
        RECT  423.7 0 426.7 1855.98 ;
        RECT  378.1 1854.34 381.1 1855.98 ;
        RECT  378.1 0 381.1 1.64 ;
        RECT  378.1 0 381.1 1855.98 ;
        RECT  332.5 1854.34 335.5 1855.98 ;
        RECT  332.5 0 335.5 1.64 ;
        RECT  332.5 0 335.5 1855.98 ;
        RECT  286.9 1854.34 289.9 1855.98 ;
        RECT  286.9 0 289.9 1.64 ;
        RECT  286.9 0 289.9 1855.98 ;
        RECT  241.3 1854.34 244.3 1855.98 ;
        RECT  241.3 0 244.3 1.64 ;
        RECT  241.3 0 244.3 1855.98 ;
        RECT  195.7 1854.34 198.7 1855.98 ;
        RECT  195.7 0 198.7 1.64 ;
        RECT  195.7 0 198.7 1855.98 ;
        RECT  150.1 1854.34 153.1 1855.98 ;
        RECT  150.1 0 153.1 1.64 ;
        RECT  150.1 0 153.1 1855.98 ;
        RECT  104.5 1854.34 107.5 1855.98 ;
        RECT  104.5 0 107.5 1.64 ;
        RECT  104.5 0 107.5 1855.98 ;
        RECT  58.9 1854.34 61.9 1855.98 ;
        RECT  58.9 0 61.9 1.64 ;
        RECT  58.9 0 61.9 1855.98 ;
        RECT  13.3 1854.34 16.3 1855.98 ;
        RECT  13.3 0 16.3 1.64 ;
        RECT  13.3 0 16.3 1855.98 ;
    END
  END VSS
  PIN mbist_start
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.381000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 15.394500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 21.035695 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 97.567792 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  730.94 1855.26 731.14 1855.98 ;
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
        RECT  730.94 0 731.14 0.72 ;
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
        RECT  719.9 0 720.1 0.72 ;
    END
  END mbist_fail
  OBS
    LAYER Metal1 ;
     RECT  0 0 1133.28 1855.98 ;
    LAYER Metal2 ;
     RECT  0 0 1133.28 1855.98 ;
    LAYER Metal3 ;
     RECT  0 0 1133.28 1855.98 ;
    LAYER Metal4 ;
     RECT  0 0 1133.28 1855.98 ;
    LAYER Metal5 ;
     RECT  0 0 1133.28 1855.98 ;
    LAYER TopMetal1 ;
     RECT  0 0 1133.28 1855.98 ;
  END
END icf_lane
END LIBRARY
