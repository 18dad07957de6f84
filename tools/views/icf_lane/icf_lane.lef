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
  SIZE 1007.04 BY 1602.72 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.857900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 19.397000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 8.536500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 87.466500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal5 ;
    ANTENNAMAXAREACAR 13.937897 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 62.833265 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.099532 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  781.82 1602 782.02 1602.72 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 17.749000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 79.915500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 181.976481 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 821.054234 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  995.9 1602 996.1 1602.72 ;
    END
  END in_data[0]
  PIN in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 26.625900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 119.835000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 72.783896 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 331.408412 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  993.02 1602 993.22 1602.72 ;
    END
  END in_data[10]
  PIN in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.673900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 9.603000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 12.168000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 43.393500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 164.117599 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 742.410072 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  992.06 1602 992.26 1602.72 ;
    END
  END in_data[11]
  PIN in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.748900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 5.868000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 17.046000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 26.586000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 118.240454 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 535.962922 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  964.22 1602 964.42 1602.72 ;
    END
  END in_data[12]
  PIN in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 14.295000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 64.395000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 134.001937 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 605.293304 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  998.78 1602 998.98 1602.72 ;
    END
  END in_data[13]
  PIN in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 15.575000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 70.110000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 145.844771 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 658.337023 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  999.74 1602 999.94 1602.72 ;
    END
  END in_data[14]
  PIN in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 14.505000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 65.434500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 140.792198 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 636.372441 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  994.94 1602 995.14 1602.72 ;
    END
  END in_data[15]
  PIN in_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 92.640565 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 418.793581 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  990.14 1602 990.34 1602.72 ;
    END
  END in_data[16]
  PIN in_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 25.174000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.463000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 141.638905 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 640.282236 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  971.9 1602 972.1 1602.72 ;
    END
  END in_data[17]
  PIN in_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 25.257000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.818500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 181.190648 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 818.165468 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  997.82 1602 998.02 1602.72 ;
    END
  END in_data[18]
  PIN in_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 20.756000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 93.582000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 127.421971 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 576.306033 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  956.54 1602 956.74 1602.72 ;
    END
  END in_data[19]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 14.683000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 66.213000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 151.389873 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 683.937466 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  1000.7 1602 1000.9 1602.72 ;
    END
  END in_data[1]
  PIN in_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.569900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 8.192000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 11.556000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 37.044000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 198.738517 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 898.204206 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  987.26 1602 987.46 1602.72 ;
    END
  END in_data[20]
  PIN in_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 23.837000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 107.446500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 140.969287 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 637.268955 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  955.58 1602 955.78 1602.72 ;
    END
  END in_data[21]
  PIN in_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 22.303000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 100.678500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 129.098783 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 584.598783 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  985.34 1602 985.54 1602.72 ;
    END
  END in_data[22]
  PIN in_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 26.856000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 121.032000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 162.485612 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 734.092419 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  958.46 1602 958.66 1602.72 ;
    END
  END in_data[23]
  PIN in_data[24]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.407000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 141.511500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 186.525457 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 842.271722 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  949.82 1602 950.02 1602.72 ;
    END
  END in_data[24]
  PIN in_data[25]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 28.198000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 127.071000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 158.373825 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 715.589375 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  924.86 1602 925.06 1602.72 ;
    END
  END in_data[25]
  PIN in_data[26]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 17.733000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 79.879500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 100.869674 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 456.272828 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  960.38 1602 960.58 1602.72 ;
    END
  END in_data[26]
  PIN in_data[27]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 131.688711 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 594.510238 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  991.1 1602 991.3 1602.72 ;
    END
  END in_data[27]
  PIN in_data[28]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.853900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 10.350000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 12.951000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 46.755000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 150.586885 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 681.521860 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  988.22 1602 988.42 1602.72 ;
    END
  END in_data[28]
  PIN in_data[29]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 29.861000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 134.383500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 193.243775 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 871.557831 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  959.42 1602 959.62 1602.72 ;
    END
  END in_data[29]
  PIN in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 29.739000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 133.920000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 197.455175 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 890.982292 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  986.3 1602 986.5 1602.72 ;
    END
  END in_data[2]
  PIN in_data[30]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.785900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.967000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 17.212500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.031500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 126.137521 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 571.499724 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  974.78 1602 974.98 1602.72 ;
    END
  END in_data[30]
  PIN in_data[31]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.523900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 9.686000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 2.416500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 43.767000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 193.398174 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 874.172662 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  978.62 1602 978.82 1602.72 ;
    END
  END in_data[31]
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 25.129000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.152500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 195.756226 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 883.212507 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  983.42 1602 983.62 1602.72 ;
    END
  END in_data[3]
  PIN in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.389900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 16.326000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 15.291000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 73.647000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNADIFFAREA 2.015400 LAYER Metal5 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 222.988656 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 1007.329829 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  981.5 1602 981.7 1602.72 ;
    END
  END in_data[4]
  PIN in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.795900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 11.263000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 3.595500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 50.863500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 195.124793 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 881.942447 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  984.38 1602 984.58 1602.72 ;
    END
  END in_data[5]
  PIN in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.163775 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 10.682000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 0.846000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 48.249000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 184.034588 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 832.036525 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  989.18 1602 989.38 1602.72 ;
    END
  END in_data[6]
  PIN in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.637900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 17.405000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 16.416000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 78.502500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 177.078307 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 800.733260 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  980.54 1602 980.74 1602.72 ;
    END
  END in_data[7]
  PIN in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.073900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.797000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 9.495000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 12.766500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 145.977034 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 660.777532 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  979.58 1602 979.78 1602.72 ;
    END
  END in_data[8]
  PIN in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.411000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.007000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 127.881295 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 578.248479 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  982.46 1602 982.66 1602.72 ;
    END
  END in_data[9]
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.195000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.918000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  931.58 1602 931.78 1602.72 ;
    END
  END in_ready
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 41.715900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 0.162000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 187.807500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.909000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 71.870781 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 327.299392 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  1001.66 1602 1001.86 1602.72 ;
    END
  END in_valid
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.331000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 6.120000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  943.1 0 943.3 0.72 ;
    END
  END out_data[0]
  PIN out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.161000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.841500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  923.9 0 924.1 0.72 ;
    END
  END out_data[10]
  PIN out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.857000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.437500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  952.7 0 952.9 0.72 ;
    END
  END out_data[11]
  PIN out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  969.02 0 969.22 0.72 ;
    END
  END out_data[12]
  PIN out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.199000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.927000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  962.3 0 962.5 0.72 ;
    END
  END out_data[13]
  PIN out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.145000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.805500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  945.98 0 946.18 0.72 ;
    END
  END out_data[14]
  PIN out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.333000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.606500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  972.86 0 973.06 0.72 ;
    END
  END out_data[15]
  PIN out_data[16]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.077000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.499500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  967.1 0 967.3 0.72 ;
    END
  END out_data[16]
  PIN out_data[17]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.167000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.855000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  957.5 0 957.7 0.72 ;
    END
  END out_data[17]
  PIN out_data[18]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.357000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.660500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  965.18 0 965.38 0.72 ;
    END
  END out_data[18]
  PIN out_data[19]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.687000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 7.677000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  975.74 0 975.94 0.72 ;
    END
  END out_data[19]
  PIN out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.333000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.642500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  976.7 0 976.9 0.72 ;
    END
  END out_data[1]
  PIN out_data[20]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.133000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.778500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  979.58 0 979.78 0.72 ;
    END
  END out_data[20]
  PIN out_data[21]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.371000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.692000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  993.02 0 993.22 0.72 ;
    END
  END out_data[21]
  PIN out_data[22]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.363000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 10.710000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  968.06 0 968.26 0.72 ;
    END
  END out_data[22]
  PIN out_data[23]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.161000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.841500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  989.18 0 989.38 0.72 ;
    END
  END out_data[23]
  PIN out_data[24]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.143000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.801000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  982.46 0 982.66 0.72 ;
    END
  END out_data[24]
  PIN out_data[25]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  971.9 0 972.1 0.72 ;
    END
  END out_data[25]
  PIN out_data[26]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.201000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.931500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  977.66 0 977.86 0.72 ;
    END
  END out_data[26]
  PIN out_data[27]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.159000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.837000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  973.82 0 974.02 0.72 ;
    END
  END out_data[27]
  PIN out_data[28]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.187000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.900000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  963.26 0 963.46 0.72 ;
    END
  END out_data[28]
  PIN out_data[29]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.185000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.895500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  934.46 0 934.66 0.72 ;
    END
  END out_data[29]
  PIN out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.365000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 1.678500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  946.94 0 947.14 0.72 ;
    END
  END out_data[2]
  PIN out_data[30]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  974.78 0 974.98 0.72 ;
    END
  END out_data[30]
  PIN out_data[31]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  983.42 0 983.62 0.72 ;
    END
  END out_data[31]
  PIN out_data[32]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.185000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.895500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  978.62 0 978.82 0.72 ;
    END
  END out_data[32]
  PIN out_data[33]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  991.1 0 991.3 0.72 ;
    END
  END out_data[33]
  PIN out_data[34]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  959.42 0 959.62 0.72 ;
    END
  END out_data[34]
  PIN out_data[35]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.101000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.553500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  970.94 0 971.14 0.72 ;
    END
  END out_data[35]
  PIN out_data[36]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.831000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.379000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  992.06 0 992.26 0.72 ;
    END
  END out_data[36]
  PIN out_data[37]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.183000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.891000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  993.98 0 994.18 0.72 ;
    END
  END out_data[37]
  PIN out_data[38]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.165000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.850500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  893.18 0 893.38 0.72 ;
    END
  END out_data[38]
  PIN out_data[39]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.173000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.868500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  911.42 0 911.62 0.72 ;
    END
  END out_data[39]
  PIN out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  964.22 0 964.42 0.72 ;
    END
  END out_data[3]
  PIN out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.435000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 11.061000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  955.58 0 955.78 0.72 ;
    END
  END out_data[4]
  PIN out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.157000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.832500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  954.62 0 954.82 0.72 ;
    END
  END out_data[5]
  PIN out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.919000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.766000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  969.98 0 970.18 0.72 ;
    END
  END out_data[6]
  PIN out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.137000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.787500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  948.86 0 949.06 0.72 ;
    END
  END out_data[7]
  PIN out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.213000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 9.994500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  966.14 0 966.34 0.72 ;
    END
  END out_data[8]
  PIN out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.189000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 0.904500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  947.9 0 948.1 0.72 ;
    END
  END out_data[9]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 113.541000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 511.096500 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  994.94 0 995.14 0.72 ;
    END
  END out_valid
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 17.997510 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 82.899834 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  993.98 1602 994.18 1602.72 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.609000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 16.420500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 40.094909 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 183.334256 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  711.74 1602 711.94 1602.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 25.251000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 113.805000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 143.420864 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 648.276149 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 1602 710.02 1602.72 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 8.671000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 39.078000 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 50.747925 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 230.600443 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 1602 710.98 1602.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 159.064900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 1.880000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 715.968000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 8.820000 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 13.641672 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 66.264527 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  841.34 1602 841.54 1602.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 63.721900 LAYER Metal4 ;
    ANTENNAPARTIALMETALAREA 2.851000 LAYER Metal5 ;
    ANTENNAPARTIALMETALSIDEAREA 286.924500 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 13.369500 LAYER Metal5 ;
    ANTENNAPARTIALCUTAREA 0.036100 LAYER Via4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal5 ;
    ANTENNAMAXAREACAR 30.221639 LAYER Metal5 ;
    ANTENNAMAXSIDEAREACAR 141.870504 LAYER Metal5 ;
    ANTENNAMAXCUTCAR 0.799115 LAYER TopVia1 ;
    PORT
      LAYER Metal4 ;
        RECT  884.54 1602 884.74 1602.72 ;
    END
  END scan_in[3]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 32.448000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 146.367000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  709.82 0 710.02 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 31.519000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 141.894000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  710.78 0 710.98 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  861.5 0 861.7 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.412000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 2.034000 LAYER Metal4 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal4 ;
    PORT
      LAYER Metal4 ;
        RECT  885.5 0 885.7 0.72 ;
    END
  END scan_out[3]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 18.505000 LAYER Metal4 ;
    ANTENNAPARTIALMETALSIDEAREA 83.317500 LAYER Metal4 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal4 ;
    ANTENNAMAXAREACAR 90.127111 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 407.216229 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.507974 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  996.86 1602 997.06 1602.72 ;
    END
  END test_mode
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  976.9 1601.08 979.9 1602.72 ;
        RECT  976.9 0 979.9 1.64 ;
        RECT  976.9 0 979.9 1602.72 ;
        RECT  931.3 1601.08 934.3 1602.72 ;
        RECT  931.3 0 934.3 1.64 ;
        RECT  931.3 0 934.3 1602.72 ;
        RECT  885.7 1601.08 888.7 1602.72 ;
        RECT  885.7 0 888.7 1.64 ;
        RECT  885.7 0 888.7 1602.72 ;
        RECT  840.1 1601.08 843.1 1602.72 ;
        RECT  840.1 0 843.1 1.64 ;
        RECT  840.1 0 843.1 1602.72 ;
        RECT  794.5 1601.08 797.5 1602.72 ;
        RECT  794.5 0 797.5 1.64 ;
        RECT  794.5 0 797.5 1602.72 ;
        RECT  748.9 1601.08 751.9 1602.72 ;
        RECT  748.9 0 751.9 1.64 ;
        RECT  748.9 0 751.9 1602.72 ;
        RECT  703.3 1601.08 706.3 1602.72 ;
        RECT  703.3 0 706.3 1.64 ;
        RECT  703.3 0 706.3 1602.72 ;
        RECT  657.7 1601.08 660.7 1602.72 ;
        RECT  657.7 0 660.7 1.64 ;
        RECT  657.7 0 660.7 1602.72 ;
        RECT  612.1 1601.08 615.1 1602.72 ;
        RECT  612.1 0 615.1 1.64 ;
        RECT  612.1 0 615.1 1602.72 ;
        RECT  566.5 1601.08 569.5 1602.72 ;
        RECT  566.5 0 569.5 1.64 ;
        RECT  566.5 0 569.5 1602.72 ;
        RECT  520.9 1601.08 523.9 1602.72 ;
        RECT  520.9 0 523.9 1.64 ;
        RECT  520.9 0 523.9 1602.72 ;
        RECT  475.3 1601.08 478.3 1602.72 ;
        RECT  475.3 0 478.3 1.64 ;
        RECT  475.3 0 478.3 1602.72 ;
        RECT  429.7 1601.08 432.7 1602.72 ;
        RECT  429.7 0 432.7 1.64 ;
        RECT  429.7 0 432.7 1602.72 ;
        RECT  384.1 1601.08 387.1 1602.72 ;
        RECT  384.1 0 387.1 1.64 ;
        RECT  384.1 0 387.1 1602.72 ;
        RECT  338.5 1601.08 341.5 1602.72 ;
        RECT  338.5 0 341.5 1.64 ;
        RECT  338.5 0 341.5 1602.72 ;
        RECT  292.9 1601.08 295.9 1602.72 ;
        RECT  292.9 0 295.9 1.64 ;
        RECT  292.9 0 295.9 1602.72 ;
        RECT  247.3 1601.08 250.3 1602.72 ;
        RECT  247.3 0 250.3 1.64 ;
        RECT  247.3 0 250.3 1602.72 ;
        RECT  201.7 1601.08 204.7 1602.72 ;
        RECT  201.7 0 204.7 1.64 ;
        RECT  201.7 0 204.7 1602.72 ;
        RECT  156.1 1601.08 159.1 1602.72 ;
        RECT  156.1 0 159.1 1.64 ;
        RECT  156.1 0 159.1 1602.72 ;
        RECT  110.5 1601.08 113.5 1602.72 ;
        RECT  110.5 0 113.5 1.64 ;
        RECT  110.5 0 113.5 1602.72 ;
        RECT  64.9 1601.08 67.9 1602.72 ;
        RECT  64.9 0 67.9 1.64 ;
        RECT  64.9 0 67.9 1602.72 ;
        RECT  19.3 1601.08 22.3 1602.72 ;
        RECT  19.3 0 22.3 1.64 ;
        RECT  19.3 0 22.3 1602.72 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  970.9 1601.08 973.9 1602.72 ;
        RECT  970.9 0 973.9 1.64 ;
        RECT  970.9 0 973.9 1602.72 ;
        RECT  925.3 1601.08 928.3 1602.72 ;
        RECT  925.3 0 928.3 1.64 ;
        RECT  925.3 0 928.3 1602.72 ;
        RECT  879.7 1601.08 882.7 1602.72 ;
        RECT  879.7 0 882.7 1.64 ;
        RECT  879.7 0 882.7 1602.72 ;
        RECT  834.1 1601.08 837.1 1602.72 ;
        RECT  834.1 0 837.1 1.64 ;
        RECT  834.1 0 837.1 1602.72 ;
        RECT  788.5 1601.08 791.5 1602.72 ;
        RECT  788.5 0 791.5 1.64 ;
        RECT  788.5 0 791.5 1602.72 ;
        RECT  742.9 1601.08 745.9 1602.72 ;
        RECT  742.9 0 745.9 1.64 ;
        RECT  742.9 0 745.9 1602.72 ;
        RECT  697.3 1601.08 700.3 1602.72 ;
        RECT  697.3 0 700.3 1.64 ;
        RECT  697.3 0 700.3 1602.72 ;
        RECT  651.7 1601.08 654.7 1602.72 ;
        RECT  651.7 0 654.7 1.64 ;
        RECT  651.7 0 654.7 1602.72 ;
        RECT  606.1 1601.08 609.1 1602.72 ;
        RECT  606.1 0 609.1 1.64 ;
        RECT  606.1 0 609.1 1602.72 ;
        RECT  560.5 1601.08 563.5 1602.72 ;
        RECT  560.5 0 563.5 1.64 ;
        RECT  560.5 0 563.5 1602.72 ;
        RECT  514.9 1601.08 517.9 1602.72 ;
        RECT  514.9 0 517.9 1.64 ;
        RECT  514.9 0 517.9 1602.72 ;
        RECT  469.3 1601.08 472.3 1602.72 ;
        RECT  469.3 0 472.3 1.64 ;
        RECT  469.3 0 472.3 1602.72 ;
        RECT  423.7 1601.08 426.7 1602.72 ;
        RECT  423.7 0 426.7 1.64 ;
        RECT  423.7 0 426.7 1602.72 ;
        RECT  378.1 1601.08 381.1 1602.72 ;
        RECT  378.1 0 381.1 1.64 ;
        RECT  378.1 0 381.1 1602.72 ;
        RECT  332.5 1601.08 335.5 1602.72 ;
        RECT  332.5 0 335.5 1.64 ;
        RECT  332.5 0 335.5 1602.72 ;
        RECT  286.9 1601.08 289.9 1602.72 ;
        RECT  286.9 0 289.9 1.64 ;
        RECT  286.9 0 289.9 1602.72 ;
        RECT  241.3 1601.08 244.3 1602.72 ;
        RECT  241.3 0 244.3 1.64 ;
        RECT  241.3 0 244.3 1602.72 ;
        RECT  195.7 1601.08 198.7 1602.72 ;
        RECT  195.7 0 198.7 1.64 ;
        RECT  195.7 0 198.7 1602.72 ;
        RECT  150.1 1601.08 153.1 1602.72 ;
        RECT  150.1 0 153.1 1.64 ;
        RECT  150.1 0 153.1 1602.72 ;
        RECT  104.5 1601.08 107.5 1602.72 ;
        RECT  104.5 0 107.5 1.64 ;
        RECT  104.5 0 107.5 1602.72 ;
        RECT  58.9 1601.08 61.9 1602.72 ;
        RECT  58.9 0 61.9 1.64 ;
        RECT  58.9 0 61.9 1602.72 ;
        RECT  13.3 1601.08 16.3 1602.72 ;
        RECT  13.3 0 16.3 1.64 ;
        RECT  13.3 0 16.3 1602.72 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 1007.04 1602.72 ;
    LAYER Metal2 ;
     RECT  0 0 1007.04 1602.72 ;
    LAYER Metal3 ;
     RECT  0 0 1007.04 1602.72 ;
    LAYER Metal4 ;
     RECT  0 0 1007.04 1602.72 ;
    LAYER Metal5 ;
     RECT  0 0 1007.04 1602.72 ;
    LAYER TopMetal1 ;
     RECT  0 0 1007.04 1602.72 ;
  END
END icf_lane
END LIBRARY
