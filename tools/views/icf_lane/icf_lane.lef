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
  SIZE 1005.12 BY 1598.94 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 1.737111 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 7.808451 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  766.46 1598.22 766.66 1598.94 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 70.407900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 317.011500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  996.86 1598.22 997.06 1598.94 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.383900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 307.903500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 14.294688 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 68.206973 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  972.86 1598.22 973.06 1598.94 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 64.495900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 290.407500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.200609 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.783620 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  965.18 1598.22 965.38 1598.94 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.759900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.650000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 39.595500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.105000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 353.254289 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1593.525180 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  983.42 1598.22 983.62 1598.94 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 66.543900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 299.623500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  989.18 1598.22 989.38 1598.94 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 54.583900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 245.803500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 19.607361 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 92.114002 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  997.82 1598.22 998.02 1598.94 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 65.167900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 293.431500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.450748 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 41.909242 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  993.02 1598.22 993.22 1598.94 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.868000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 17.766000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 24.643332 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 115.771998 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  976.7 1598.22 976.9 1598.94 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 67.519900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 304.015500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  968.06 1598.22 968.26 1598.94 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 82.031900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.228000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 369.319500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.386000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 203.525457 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 920.741561 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  971.9 1598.22 972.1 1598.94 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.963900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 3.004000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.513500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.878000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 19.861926 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 94.255673 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  975.74 1598.22 975.94 1598.94 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 67.519900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 304.015500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 14.825955 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 70.597676 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  964.22 1598.22 964.42 1598.94 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 118.937000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 535.396500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 676.929442 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 3049.089652 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  974.78 1598.22 974.98 1598.94 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 65.167900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 293.431500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  946.94 1598.22 947.14 1598.94 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 129.019900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 580.765500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 20.005811 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 93.907029 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  945.98 1598.22 946.18 1598.94 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 97.087900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.538000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 437.071500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.601000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 157.316271 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 711.804096 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  986.3 1598.22 986.5 1598.94 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.955900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.812000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 8.977500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.014000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 29.491146 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 137.587162 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  970.94 1598.22 971.14 1598.94 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 66.679900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 300.235500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.982015 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 44.299945 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  949.82 1598.22 950.02 1598.94 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 52.353000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 235.768500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 302.607361 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 1364.640288 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  969.98 1598.22 970.18 1598.94 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.055900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.458000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.472500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.241000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 393.863033 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1776.264527 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  933.5 1598.22 933.7 1598.94 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.963900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.842000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 13.513500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.969000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 382.175153 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1723.669065 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  948.86 1598.22 949.06 1598.94 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 37.233000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 167.728500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 217.870227 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 983.323188 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  969.02 1598.22 969.22 1598.94 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.191900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 307.039500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.450748 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 41.909242 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  981.5 1598.22 981.7 1598.94 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 67.569000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 304.240500 LAYER Metal4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 395.313504 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 1781.817931 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  950.78 1598.22 950.98 1598.94 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 127.171900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 572.449500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 21.201163 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 99.286110 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  947.9 1598.22 948.1 1598.94 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.287900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 307.471500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 8.982015 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 44.299945 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  991.1 1598.22 991.3 1598.94 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.895900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 310.207500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  994.94 1598.22 995.14 1598.94 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 68.023900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 306.283500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 12.103210 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 58.345324 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  987.26 1598.22 987.46 1598.94 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 69.703900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 313.843500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 7.919480 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 39.518540 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  995.9 1598.22 996.1 1598.94 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 62.143900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 279.823500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  993.98 1598.22 994.18 1598.94 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 65.031900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 292.819500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 4.134201 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 22.484782 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  966.14 1598.22 966.34 1598.94 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 63.847900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 287.491500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 6.325678 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 32.346431 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  977.66 1598.22 977.86 1598.94 ;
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
        RECT  957.5 1598.22 957.7 1598.94 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 69.619900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 313.465500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 27.576370 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 127.974544 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  998.78 1598.22 998.98 1598.94 ;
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
        RECT  793.34 0 793.54 0.72 ;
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
        RECT  784.7 0 784.9 0.72 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.153000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.868500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  807.74 0 807.94 0.72 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.525000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.542500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  811.58 0 811.78 0.72 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.786500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  814.46 0 814.66 0.72 ;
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
        RECT  801.98 0 802.18 0.72 ;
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
        RECT  808.7 0 808.9 0.72 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.077000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 14.026500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  819.26 0 819.46 0.72 ;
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
        RECT  813.5 0 813.7 0.72 ;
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
        RECT  815.42 0 815.62 0.72 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.733000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.978500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  820.22 0 820.42 0.72 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  806.78 0 806.98 0.72 ;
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
        RECT  818.3 0 818.5 0.72 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  810.62 0 810.82 0.72 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.985000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.112500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  817.34 0 817.54 0.72 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.657000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.136500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  822.14 0 822.34 0.72 ;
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
        RECT  821.18 0 821.38 0.72 ;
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
        RECT  805.82 0 806.02 0.72 ;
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
        RECT  816.38 0 816.58 0.72 ;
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
        RECT  823.1 0 823.3 0.72 ;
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
        RECT  812.54 0 812.74 0.72 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.701000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.834500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  791.42 0 791.62 0.72 ;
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
        RECT  809.66 0 809.86 0.72 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.641000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 3.064500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  804.86 0 805.06 0.72 ;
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
        RECT  849.02 0 849.22 0.72 ;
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
        RECT  841.34 0 841.54 0.72 ;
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
        RECT  855.74 0 855.94 0.72 ;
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
        RECT  849.98 0 850.18 0.72 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  857.66 0 857.86 0.72 ;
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
        RECT  877.82 0 878.02 0.72 ;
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
        RECT  876.86 0 877.06 0.72 ;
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
        RECT  838.46 0 838.66 0.72 ;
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
        RECT  851.9 0 852.1 0.72 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  798.14 0 798.34 0.72 ;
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
        RECT  828.86 0 829.06 0.72 ;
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
        RECT  799.1 0 799.3 0.72 ;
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
        RECT  802.94 0 803.14 0.72 ;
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
        RECT  825.02 0 825.22 0.72 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.069000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.490500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  824.06 0 824.26 0.72 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  825.98 0 826.18 0.72 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 117.417000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 528.556500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  872.06 0 872.26 0.72 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 12.481708 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 58.445122 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  992.06 1598.22 992.26 1598.94 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.931900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 6.298000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 130.369500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 28.521000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 169.734644 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 767.686774 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  711.74 1598.22 711.94 1598.94 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 20.853000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 94.018500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 119.386553 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 540.146652 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 1598.22 710.02 1598.94 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 10.269000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 46.390500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 59.220532 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 269.399558 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 1598.22 710.98 1598.94 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 5.005160 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 25.644935 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  815.42 1598.22 815.62 1598.94 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 65.923900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 296.833500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal5 ;
    ANTENNAMAXAREACAR 3.635085 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 19.460601 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.677299 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  874.94 1598.22 875.14 1598.94 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.867900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 116.034000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 130.081500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 522.693000 LAYER Metal5 ;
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
    ANTENNAPARTIALMETALAREA 5.261000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 23.854500 LAYER Metal4 ;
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
        RECT  756.86 0 757.06 0.72 ;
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
        RECT  891.26 0 891.46 0.72 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.053000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.418500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.725400 LAYER Metal4 ;
    ANTENNAMAXAREACAR 5.759444 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 25.961539 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.149297 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  867.26 1598.22 867.46 1598.94 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  976.9 1597.3 979.9 1598.94 ;
        RECT  976.9 0 979.9 1.64 ;
        RECT  976.9 0 979.9 1598.94 ;
        RECT  931.3 1597.3 934.3 1598.94 ;
        RECT  931.3 0 934.3 1.64 ;
        RECT  931.3 0 934.3 1598.94 ;
        RECT  885.7 1597.3 888.7 1598.94 ;
        RECT  885.7 0 888.7 1.64 ;
        RECT  885.7 0 888.7 1598.94 ;
        RECT  840.1 1597.3 843.1 1598.94 ;
        RECT  840.1 0 843.1 1.64 ;
        RECT  840.1 0 843.1 1598.94 ;
        RECT  794.5 1597.3 797.5 1598.94 ;
        RECT  794.5 0 797.5 1.64 ;
        RECT  794.5 0 797.5 1598.94 ;
        RECT  748.9 1597.3 751.9 1598.94 ;
        RECT  748.9 0 751.9 1.64 ;
        RECT  748.9 0 751.9 1598.94 ;
        RECT  703.3 1597.3 706.3 1598.94 ;
        RECT  703.3 0 706.3 1.64 ;
        RECT  703.3 0 706.3 1598.94 ;
        RECT  657.7 1597.3 660.7 1598.94 ;
        RECT  657.7 0 660.7 1.64 ;
        RECT  657.7 0 660.7 1598.94 ;
        RECT  612.1 1597.3 615.1 1598.94 ;
        RECT  612.1 0 615.1 1.64 ;
        RECT  612.1 0 615.1 1598.94 ;
        RECT  566.5 1597.3 569.5 1598.94 ;
        RECT  566.5 0 569.5 1.64 ;
        RECT  566.5 0 569.5 1598.94 ;
        RECT  520.9 1597.3 523.9 1598.94 ;
        RECT  520.9 0 523.9 1.64 ;
        RECT  520.9 0 523.9 1598.94 ;
        RECT  475.3 1597.3 478.3 1598.94 ;
        RECT  475.3 0 478.3 1.64 ;
        RECT  475.3 0 478.3 1598.94 ;
        RECT  429.7 1597.3 432.7 1598.94 ;
        RECT  429.7 0 432.7 1.64 ;
        RECT  429.7 0 432.7 1598.94 ;
        RECT  384.1 1597.3 387.1 1598.94 ;
        RECT  384.1 0 387.1 1.64 ;
        RECT  384.1 0 387.1 1598.94 ;
        RECT  338.5 1597.3 341.5 1598.94 ;
        RECT  338.5 0 341.5 1.64 ;
        RECT  338.5 0 341.5 1598.94 ;
        RECT  292.9 1597.3 295.9 1598.94 ;
        RECT  292.9 0 295.9 1.64 ;
        RECT  292.9 0 295.9 1598.94 ;
        RECT  247.3 1597.3 250.3 1598.94 ;
        RECT  247.3 0 250.3 1.64 ;
        RECT  247.3 0 250.3 1598.94 ;
        RECT  201.7 1597.3 204.7 1598.94 ;
        RECT  201.7 0 204.7 1.64 ;
        RECT  201.7 0 204.7 1598.94 ;
        RECT  156.1 1597.3 159.1 1598.94 ;
        RECT  156.1 0 159.1 1.64 ;
        RECT  156.1 0 159.1 1598.94 ;
        RECT  110.5 1597.3 113.5 1598.94 ;
        RECT  110.5 0 113.5 1.64 ;
        RECT  110.5 0 113.5 1598.94 ;
        RECT  64.9 1597.3 67.9 1598.94 ;
        RECT  64.9 0 67.9 1.64 ;
        RECT  64.9 0 67.9 1598.94 ;
        RECT  19.3 1597.3 22.3 1598.94 ;
        RECT  19.3 0 22.3 1.64 ;
        RECT  19.3 0 22.3 1598.94 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  970.9 1597.3 973.9 1598.94 ;
        RECT  970.9 0 973.9 1.64 ;
        RECT  970.9 0 973.9 1598.94 ;
        RECT  925.3 1597.3 928.3 1598.94 ;
        RECT  925.3 0 928.3 1.64 ;
        RECT  925.3 0 928.3 1598.94 ;
        RECT  879.7 1597.3 882.7 1598.94 ;
        RECT  879.7 0 882.7 1.64 ;
        RECT  879.7 0 882.7 1598.94 ;
        RECT  834.1 1597.3 837.1 1598.94 ;
        RECT  834.1 0 837.1 1.64 ;
        RECT  834.1 0 837.1 1598.94 ;
        RECT  788.5 1597.3 791.5 1598.94 ;
        RECT  788.5 0 791.5 1.64 ;
        RECT  788.5 0 791.5 1598.94 ;
        RECT  742.9 1597.3 745.9 1598.94 ;
        RECT  742.9 0 745.9 1.64 ;
        RECT  742.9 0 745.9 1598.94 ;
        RECT  697.3 1597.3 700.3 1598.94 ;
        RECT  697.3 0 700.3 1.64 ;
        RECT  697.3 0 700.3 1598.94 ;
        RECT  651.7 1597.3 654.7 1598.94 ;
        RECT  651.7 0 654.7 1.64 ;
        RECT  651.7 0 654.7 1598.94 ;
        RECT  606.1 1597.3 609.1 1598.94 ;
        RECT  606.1 0 609.1 1.64 ;
        RECT  606.1 0 609.1 1598.94 ;
        RECT  560.5 1597.3 563.5 1598.94 ;
        RECT  560.5 0 563.5 1.64 ;
        RECT  560.5 0 563.5 1598.94 ;
        RECT  514.9 1597.3 517.9 1598.94 ;
        RECT  514.9 0 517.9 1.64 ;
        RECT  514.9 0 517.9 1598.94 ;
        RECT  469.3 1597.3 472.3 1598.94 ;
        RECT  469.3 0 472.3 1.64 ;
        RECT  469.3 0 472.3 1598.94 ;
        RECT  423.7 1597.3 426.7 1598.94 ;
        RECT  423.7 0 426.7 1.64 ;
        RECT  423.7 0 426.7 1598.94 ;
        RECT  378.1 1597.3 381.1 1598.94 ;
        RECT  378.1 0 381.1 1.64 ;
        RECT  378.1 0 381.1 1598.94 ;
        RECT  332.5 1597.3 335.5 1598.94 ;
        RECT  332.5 0 335.5 1.64 ;
        RECT  332.5 0 335.5 1598.94 ;
        RECT  286.9 1597.3 289.9 1598.94 ;
        RECT  286.9 0 289.9 1.64 ;
        RECT  286.9 0 289.9 1598.94 ;
        RECT  241.3 1597.3 244.3 1598.94 ;
        RECT  241.3 0 244.3 1.64 ;
        RECT  241.3 0 244.3 1598.94 ;
        RECT  195.7 1597.3 198.7 1598.94 ;
        RECT  195.7 0 198.7 1.64 ;
        RECT  195.7 0 198.7 1598.94 ;
        RECT  150.1 1597.3 153.1 1598.94 ;
        RECT  150.1 0 153.1 1.64 ;
        RECT  150.1 0 153.1 1598.94 ;
        RECT  104.5 1597.3 107.5 1598.94 ;
        RECT  104.5 0 107.5 1.64 ;
        RECT  104.5 0 107.5 1598.94 ;
        RECT  58.9 1597.3 61.9 1598.94 ;
        RECT  58.9 0 61.9 1.64 ;
        RECT  58.9 0 61.9 1598.94 ;
        RECT  13.3 1597.3 16.3 1598.94 ;
        RECT  13.3 0 16.3 1.64 ;
        RECT  13.3 0 16.3 1598.94 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1005.12 1598.94 ;
    LAYER Metal2 ;
     RECT  0 0 1005.12 1598.94 ;
    LAYER Metal3 ;
     RECT  0 0 1005.12 1598.94 ;
    LAYER Metal4 ;
     RECT  0 0 1005.12 1598.94 ;
    LAYER Metal5 ;
     RECT  0 0 1005.12 1598.94 ;
    LAYER TopMetal1 ;
     RECT  0 0 1005.12 1598.94 ;
  END
END icf_lane
END LIBRARY
