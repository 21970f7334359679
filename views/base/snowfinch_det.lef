VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO snowfinch_det
  FOREIGN snowfinch_det 0 0 ;
  CLASS BLOCK ;
  SIZE 2737.44 BY 1833.3 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  214.46 0 214.66 0.72 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  877.82 0 878.02 0.72 ;
    END
  END core_rst_n
  PIN llr_carrier[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1030.16 2737.44 1030.36 ;
    END
  END llr_carrier[0]
  PIN llr_carrier[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1023.44 2737.44 1023.64 ;
    END
  END llr_carrier[1]
  PIN llr_carrier[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1021.76 2737.44 1021.96 ;
    END
  END llr_carrier[2]
  PIN llr_carrier[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1024.28 2737.44 1024.48 ;
    END
  END llr_carrier[3]
  PIN llr_carrier[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1027.64 2737.44 1027.84 ;
    END
  END llr_carrier[4]
  PIN llr_carrier[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1022.6 2737.44 1022.8 ;
    END
  END llr_carrier[5]
  PIN llr_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1019.24 2737.44 1019.44 ;
    END
  END llr_data[0]
  PIN llr_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1015.04 2737.44 1015.24 ;
    END
  END llr_data[10]
  PIN llr_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1028.48 2737.44 1028.68 ;
    END
  END llr_data[11]
  PIN llr_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1015.88 2737.44 1016.08 ;
    END
  END llr_data[1]
  PIN llr_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1014.2 2737.44 1014.4 ;
    END
  END llr_data[2]
  PIN llr_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1029.32 2737.44 1029.52 ;
    END
  END llr_data[3]
  PIN llr_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1020.92 2737.44 1021.12 ;
    END
  END llr_data[4]
  PIN llr_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1017.56 2737.44 1017.76 ;
    END
  END llr_data[5]
  PIN llr_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1025.12 2737.44 1025.32 ;
    END
  END llr_data[6]
  PIN llr_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1018.4 2737.44 1018.6 ;
    END
  END llr_data[7]
  PIN llr_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1013.36 2737.44 1013.56 ;
    END
  END llr_data[8]
  PIN llr_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1025.96 2737.44 1026.16 ;
    END
  END llr_data[9]
  PIN llr_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1016.72 2737.44 1016.92 ;
    END
  END llr_first
  PIN llr_last
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1020.08 2737.44 1020.28 ;
    END
  END llr_last
  PIN llr_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1012.52 2737.44 1012.72 ;
    END
  END llr_ready
  PIN llr_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2736.72 1026.8 2737.44 1027 ;
    END
  END llr_valid
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  918.14 0 918.34 0.72 ;
    END
  END ring_clk
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  917.18 0 917.38 0.72 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  916.22 0 916.42 0.72 ;
    END
  END ring_in_data[10]
  PIN ring_in_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  915.26 0 915.46 0.72 ;
    END
  END ring_in_data[11]
  PIN ring_in_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  914.3 0 914.5 0.72 ;
    END
  END ring_in_data[12]
  PIN ring_in_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  913.34 0 913.54 0.72 ;
    END
  END ring_in_data[13]
  PIN ring_in_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  912.38 0 912.58 0.72 ;
    END
  END ring_in_data[14]
  PIN ring_in_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  911.42 0 911.62 0.72 ;
    END
  END ring_in_data[15]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  910.46 0 910.66 0.72 ;
    END
  END ring_in_data[1]
  PIN ring_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  909.5 0 909.7 0.72 ;
    END
  END ring_in_data[2]
  PIN ring_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  908.54 0 908.74 0.72 ;
    END
  END ring_in_data[3]
  PIN ring_in_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  907.58 0 907.78 0.72 ;
    END
  END ring_in_data[4]
  PIN ring_in_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  906.62 0 906.82 0.72 ;
    END
  END ring_in_data[5]
  PIN ring_in_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  905.66 0 905.86 0.72 ;
    END
  END ring_in_data[6]
  PIN ring_in_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  904.7 0 904.9 0.72 ;
    END
  END ring_in_data[7]
  PIN ring_in_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  903.74 0 903.94 0.72 ;
    END
  END ring_in_data[8]
  PIN ring_in_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  902.78 0 902.98 0.72 ;
    END
  END ring_in_data[9]
  PIN ring_in_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  901.82 0 902.02 0.72 ;
    END
  END ring_in_first
  PIN ring_in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  900.86 0 901.06 0.72 ;
    END
  END ring_in_ready
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  899.9 0 900.1 0.72 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  898.94 0 899.14 0.72 ;
    END
  END ring_out_data[0]
  PIN ring_out_data[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  897.98 0 898.18 0.72 ;
    END
  END ring_out_data[10]
  PIN ring_out_data[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  897.02 0 897.22 0.72 ;
    END
  END ring_out_data[11]
  PIN ring_out_data[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  896.06 0 896.26 0.72 ;
    END
  END ring_out_data[12]
  PIN ring_out_data[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  895.1 0 895.3 0.72 ;
    END
  END ring_out_data[13]
  PIN ring_out_data[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  894.14 0 894.34 0.72 ;
    END
  END ring_out_data[14]
  PIN ring_out_data[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  893.18 0 893.38 0.72 ;
    END
  END ring_out_data[15]
  PIN ring_out_data[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  892.22 0 892.42 0.72 ;
    END
  END ring_out_data[1]
  PIN ring_out_data[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  891.26 0 891.46 0.72 ;
    END
  END ring_out_data[2]
  PIN ring_out_data[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  890.3 0 890.5 0.72 ;
    END
  END ring_out_data[3]
  PIN ring_out_data[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  889.34 0 889.54 0.72 ;
    END
  END ring_out_data[4]
  PIN ring_out_data[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  888.38 0 888.58 0.72 ;
    END
  END ring_out_data[5]
  PIN ring_out_data[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  887.42 0 887.62 0.72 ;
    END
  END ring_out_data[6]
  PIN ring_out_data[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  886.46 0 886.66 0.72 ;
    END
  END ring_out_data[7]
  PIN ring_out_data[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  885.5 0 885.7 0.72 ;
    END
  END ring_out_data[8]
  PIN ring_out_data[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  884.54 0 884.74 0.72 ;
    END
  END ring_out_data[9]
  PIN ring_out_first
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  883.58 0 883.78 0.72 ;
    END
  END ring_out_first
  PIN ring_out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  882.62 0 882.82 0.72 ;
    END
  END ring_out_ready
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  881.66 0 881.86 0.72 ;
    END
  END ring_out_valid
  PIN ring_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  880.7 0 880.9 0.72 ;
    END
  END ring_rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  879.74 0 879.94 0.72 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  27.26 0 27.46 0.72 ;
    END
  END scan_in[0]
  PIN scan_in[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  28.22 0 28.42 0.72 ;
    END
  END scan_in[10]
  PIN scan_in[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  29.18 0 29.38 0.72 ;
    END
  END scan_in[11]
  PIN scan_in[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.14 0 30.34 0.72 ;
    END
  END scan_in[12]
  PIN scan_in[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  31.1 0 31.3 0.72 ;
    END
  END scan_in[13]
  PIN scan_in[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  32.06 0 32.26 0.72 ;
    END
  END scan_in[14]
  PIN scan_in[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.02 0 33.22 0.72 ;
    END
  END scan_in[15]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  33.98 0 34.18 0.72 ;
    END
  END scan_in[1]
  PIN scan_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  34.94 0 35.14 0.72 ;
    END
  END scan_in[2]
  PIN scan_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  35.9 0 36.1 0.72 ;
    END
  END scan_in[3]
  PIN scan_in[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  36.86 0 37.06 0.72 ;
    END
  END scan_in[4]
  PIN scan_in[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  37.82 0 38.02 0.72 ;
    END
  END scan_in[5]
  PIN scan_in[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  38.78 0 38.98 0.72 ;
    END
  END scan_in[6]
  PIN scan_in[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  39.74 0 39.94 0.72 ;
    END
  END scan_in[7]
  PIN scan_in[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.7 0 40.9 0.72 ;
    END
  END scan_in[8]
  PIN scan_in[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  41.66 0 41.86 0.72 ;
    END
  END scan_in[9]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  26.3 0 26.5 0.72 ;
    END
  END scan_out[0]
  PIN scan_out[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.54 0 20.74 0.72 ;
    END
  END scan_out[10]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  19.58 0 19.78 0.72 ;
    END
  END scan_out[11]
  PIN scan_out[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  21.5 0 21.7 0.72 ;
    END
  END scan_out[12]
  PIN scan_out[13]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  15.74 0 15.94 0.72 ;
    END
  END scan_out[13]
  PIN scan_out[14]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.38 0 24.58 0.72 ;
    END
  END scan_out[14]
  PIN scan_out[15]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  12.86 0 13.06 0.72 ;
    END
  END scan_out[15]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  14.78 0 14.98 0.72 ;
    END
  END scan_out[1]
  PIN scan_out[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  25.34 0 25.54 0.72 ;
    END
  END scan_out[2]
  PIN scan_out[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  18.62 0 18.82 0.72 ;
    END
  END scan_out[3]
  PIN scan_out[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  16.7 0 16.9 0.72 ;
    END
  END scan_out[4]
  PIN scan_out[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.46 0 22.66 0.72 ;
    END
  END scan_out[5]
  PIN scan_out[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  11.9 0 12.1 0.72 ;
    END
  END scan_out[6]
  PIN scan_out[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  17.66 0 17.86 0.72 ;
    END
  END scan_out[7]
  PIN scan_out[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  13.82 0 14.02 0.72 ;
    END
  END scan_out[8]
  PIN scan_out[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  23.42 0 23.62 0.72 ;
    END
  END scan_out[9]
  PIN smp_carrier[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1040.24 0.72 1040.44 ;
    END
  END smp_carrier[0]
  PIN smp_carrier[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1012.52 0.72 1012.72 ;
    END
  END smp_carrier[1]
  PIN smp_carrier[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1013.36 0.72 1013.56 ;
    END
  END smp_carrier[2]
  PIN smp_carrier[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1014.2 0.72 1014.4 ;
    END
  END smp_carrier[3]
  PIN smp_carrier[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1015.04 0.72 1015.24 ;
    END
  END smp_carrier[4]
  PIN smp_carrier[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1015.88 0.72 1016.08 ;
    END
  END smp_carrier[5]
  PIN smp_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1016.72 0.72 1016.92 ;
    END
  END smp_data[0]
  PIN smp_data[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1017.56 0.72 1017.76 ;
    END
  END smp_data[10]
  PIN smp_data[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1018.4 0.72 1018.6 ;
    END
  END smp_data[11]
  PIN smp_data[12]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1019.24 0.72 1019.44 ;
    END
  END smp_data[12]
  PIN smp_data[13]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.08 0.72 1020.28 ;
    END
  END smp_data[13]
  PIN smp_data[14]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1020.92 0.72 1021.12 ;
    END
  END smp_data[14]
  PIN smp_data[15]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1021.76 0.72 1021.96 ;
    END
  END smp_data[15]
  PIN smp_data[16]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1022.6 0.72 1022.8 ;
    END
  END smp_data[16]
  PIN smp_data[17]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1023.44 0.72 1023.64 ;
    END
  END smp_data[17]
  PIN smp_data[18]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1024.28 0.72 1024.48 ;
    END
  END smp_data[18]
  PIN smp_data[19]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1025.12 0.72 1025.32 ;
    END
  END smp_data[19]
  PIN smp_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1025.96 0.72 1026.16 ;
    END
  END smp_data[1]
  PIN smp_data[20]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1026.8 0.72 1027 ;
    END
  END smp_data[20]
  PIN smp_data[21]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1027.64 0.72 1027.84 ;
    END
  END smp_data[21]
  PIN smp_data[22]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1028.48 0.72 1028.68 ;
    END
  END smp_data[22]
  PIN smp_data[23]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1029.32 0.72 1029.52 ;
    END
  END smp_data[23]
  PIN smp_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1030.16 0.72 1030.36 ;
    END
  END smp_data[2]
  PIN smp_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1031 0.72 1031.2 ;
    END
  END smp_data[3]
  PIN smp_data[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1031.84 0.72 1032.04 ;
    END
  END smp_data[4]
  PIN smp_data[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1032.68 0.72 1032.88 ;
    END
  END smp_data[5]
  PIN smp_data[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1033.52 0.72 1033.72 ;
    END
  END smp_data[6]
  PIN smp_data[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1034.36 0.72 1034.56 ;
    END
  END smp_data[7]
  PIN smp_data[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1035.2 0.72 1035.4 ;
    END
  END smp_data[8]
  PIN smp_data[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1036.04 0.72 1036.24 ;
    END
  END smp_data[9]
  PIN smp_first
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1036.88 0.72 1037.08 ;
    END
  END smp_first
  PIN smp_last
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1037.72 0.72 1037.92 ;
    END
  END smp_last
  PIN smp_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1038.56 0.72 1038.76 ;
    END
  END smp_ready
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1039.4 0.72 1039.6 ;
    END
  END smp_valid
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  878.78 0 878.98 0.72 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  2674.42 11.12 2678.42 1822.18 ;
        RECT  2598.82 11.12 2602.82 1822.18 ;
        RECT  2523.22 11.12 2527.22 1822.18 ;
        RECT  2447.62 11.12 2451.62 1822.18 ;
        RECT  2372.02 11.12 2376.02 1822.18 ;
        RECT  2296.42 11.12 2300.42 1822.18 ;
        RECT  2220.82 11.12 2224.82 1822.18 ;
        RECT  2145.22 11.12 2149.22 1822.18 ;
        RECT  2069.62 11.12 2073.62 1822.18 ;
        RECT  1994.02 11.12 1998.02 1822.18 ;
        RECT  1918.42 11.12 1922.42 1822.18 ;
        RECT  1842.82 11.12 1846.82 1822.18 ;
        RECT  1767.22 11.12 1771.22 1822.18 ;
        RECT  1691.62 11.12 1695.62 1822.18 ;
        RECT  1616.02 11.12 1620.02 1822.18 ;
        RECT  1540.42 11.12 1544.42 1822.18 ;
        RECT  1464.82 11.12 1468.82 1822.18 ;
        RECT  1389.22 11.12 1393.22 1822.18 ;
        RECT  1313.62 11.12 1317.62 1822.18 ;
        RECT  1238.02 11.12 1242.02 1822.18 ;
        RECT  1162.42 11.12 1166.42 1822.18 ;
        RECT  1086.82 11.12 1090.82 1822.18 ;
        RECT  1011.22 11.12 1015.22 1822.18 ;
        RECT  935.62 11.12 939.62 1822.18 ;
        RECT  860.02 10.71 864.02 1822.18 ;
        RECT  784.42 10.71 788.42 1822.18 ;
        RECT  708.82 10.71 712.82 1822.18 ;
        RECT  633.22 10.71 637.22 1822.18 ;
        RECT  557.62 10.71 561.62 1822.18 ;
        RECT  482.02 10.71 486.02 1822.18 ;
        RECT  406.42 10.71 410.42 1822.18 ;
        RECT  330.82 10.71 334.82 1822.18 ;
        RECT  255.22 10.71 259.22 1822.18 ;
        RECT  179.62 10.71 183.62 1822.18 ;
        RECT  104.02 10.71 108.02 1822.18 ;
        RECT  28.42 10.71 32.42 1822.18 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  2712.22 11.12 2716.22 1822.59 ;
        RECT  2636.62 11.12 2640.62 1822.59 ;
        RECT  2561.02 11.12 2565.02 1822.59 ;
        RECT  2485.42 11.12 2489.42 1822.59 ;
        RECT  2409.82 11.12 2413.82 1822.59 ;
        RECT  2334.22 11.12 2338.22 1822.59 ;
        RECT  2258.62 11.12 2262.62 1822.59 ;
        RECT  2183.02 11.12 2187.02 1822.59 ;
        RECT  2107.42 11.12 2111.42 1822.59 ;
        RECT  2031.82 11.12 2035.82 1822.59 ;
        RECT  1956.22 11.12 1960.22 1822.59 ;
        RECT  1880.62 11.12 1884.62 1822.59 ;
        RECT  1805.02 11.12 1809.02 1822.59 ;
        RECT  1729.42 11.12 1733.42 1822.59 ;
        RECT  1653.82 11.12 1657.82 1822.59 ;
        RECT  1578.22 11.12 1582.22 1822.18 ;
        RECT  1502.62 11.12 1506.62 1822.18 ;
        RECT  1427.02 11.12 1431.02 1822.18 ;
        RECT  1351.42 11.12 1355.42 1822.18 ;
        RECT  1275.82 11.12 1279.82 1822.18 ;
        RECT  1200.22 11.12 1204.22 1822.18 ;
        RECT  1124.62 11.12 1128.62 1822.18 ;
        RECT  1049.02 11.12 1053.02 1822.18 ;
        RECT  973.42 11.12 977.42 1822.18 ;
        RECT  897.82 11.12 901.82 1822.18 ;
        RECT  822.22 11.12 826.22 1822.18 ;
        RECT  746.62 11.12 750.62 1822.18 ;
        RECT  671.02 11.12 675.02 1822.18 ;
        RECT  595.42 11.12 599.42 1822.18 ;
        RECT  519.82 11.12 523.82 1822.18 ;
        RECT  444.22 11.12 448.22 1822.18 ;
        RECT  368.62 11.12 372.62 1822.18 ;
        RECT  293.02 11.12 297.02 1822.18 ;
        RECT  217.42 11.12 221.42 1822.18 ;
        RECT  141.82 11.12 145.82 1822.18 ;
        RECT  66.22 11.12 70.22 1822.18 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 2737.44 1822.59 ;
    LAYER Metal2 ;
     RECT  0 0 2737.44 1822.59 ;
    LAYER Metal3 ;
     RECT  0 0 2737.44 1822.59 ;
    LAYER Metal4 ;
     RECT  0 0 2737.44 1822.59 ;
    LAYER Metal5 ;
     RECT  0 0 2737.44 1822.59 ;
    LAYER TopMetal1 ;
     RECT  0 0 2737.44 1822.59 ;
  END
END snowfinch_det
END LIBRARY
