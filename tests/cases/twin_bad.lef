# =============================================================================
# twin_bad.lef : the cut-down LEF view of handoff_bad.lef, as a twin that
# differs in two pins
# =============================================================================
# Against handoff_bad.lef, s_last lies 0.68 um further north on the west edge
# and st_busy is an inout pin. The twin check must report both and nothing
# else.

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dpm
  CLASS BLOCK ;
  SIZE 3260.02 BY 2173.28 ;
  PIN clk_core DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1486.88 0 1487.02 0.485 ; END END clk_core
  PIN clk_in DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 987.55 0.8 987.85 ; END END clk_in
  PIN m_data[0] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1123.55 3260.02 1123.85 ; END END m_data[0]
  PIN m_data[100] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1201.07 3260.02 1201.37 ; END END m_data[100]
  PIN m_data[101] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1187.47 3260.02 1187.77 ; END END m_data[101]
  PIN m_data[102] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1165.71 3260.02 1166.01 ; END END m_data[102]
  PIN m_data[103] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1205.15 3260.02 1205.45 ; END END m_data[103]
  PIN m_data[104] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1168.43 3260.02 1168.73 ; END END m_data[104]
  PIN m_data[105] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1161.63 3260.02 1161.93 ; END END m_data[105]
  PIN m_data[106] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1157.55 3260.02 1157.85 ; END END m_data[106]
  PIN m_data[107] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1109.95 3260.02 1110.25 ; END END m_data[107]
  PIN m_data[108] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1101.79 3260.02 1102.09 ; END END m_data[108]
  PIN m_data[109] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1192.91 3260.02 1193.21 ; END END m_data[109]
  PIN m_data[10] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1120.83 3260.02 1121.13 ; END END m_data[10]
  PIN m_data[110] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1130.35 3260.02 1130.65 ; END END m_data[110]
  PIN m_data[111] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1134.43 3260.02 1134.73 ; END END m_data[111]
  PIN m_data[112] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1047.39 3260.02 1047.69 ; END END m_data[112]
  PIN m_data[113] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1067.79 3260.02 1068.09 ; END END m_data[113]
  PIN m_data[114] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1063.71 3260.02 1064.01 ; END END m_data[114]
  PIN m_data[115] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1070.51 3260.02 1070.81 ; END END m_data[115]
  PIN m_data[116] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1040.59 3260.02 1040.89 ; END END m_data[116]
  PIN m_data[117] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1056.91 3260.02 1057.21 ; END END m_data[117]
  PIN m_data[118] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1058.27 3260.02 1058.57 ; END END m_data[118]
  PIN m_data[119] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1075.95 3260.02 1076.25 ; END END m_data[119]
  PIN m_data[11] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1133.07 3260.02 1133.37 ; END END m_data[11]
  PIN m_data[120] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1046.03 3260.02 1046.33 ; END END m_data[120]
  PIN m_data[121] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1088.19 3260.02 1088.49 ; END END m_data[121]
  PIN m_data[122] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1066.43 3260.02 1066.73 ; END END m_data[122]
  PIN m_data[123] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1073.23 3260.02 1073.53 ; END END m_data[123]
  PIN m_data[124] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1078.67 3260.02 1078.97 ; END END m_data[124]
  PIN m_data[125] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1065.07 3260.02 1065.37 ; END END m_data[125]
  PIN m_data[126] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1050.11 3260.02 1050.41 ; END END m_data[126]
  PIN m_data[127] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1043.31 3260.02 1043.61 ; END END m_data[127]
  PIN m_data[12] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1096.35 3260.02 1096.65 ; END END m_data[12]
  PIN m_data[13] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1135.79 3260.02 1136.09 ; END END m_data[13]
  PIN m_data[14] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1138.51 3260.02 1138.81 ; END END m_data[14]
  PIN m_data[15] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1127.63 3260.02 1127.93 ; END END m_data[15]
  PIN m_data[16] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1082.75 3260.02 1083.05 ; END END m_data[16]
  PIN m_data[17] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1084.11 3260.02 1084.41 ; END END m_data[17]
  PIN m_data[18] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1062.35 3260.02 1062.65 ; END END m_data[18]
  PIN m_data[19] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1089.55 3260.02 1089.85 ; END END m_data[19]
  PIN m_data[1] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1124.91 3260.02 1125.21 ; END END m_data[1]
  PIN m_data[20] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1059.63 3260.02 1059.93 ; END END m_data[20]
  PIN m_data[21] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1077.31 3260.02 1077.61 ; END END m_data[21]
  PIN m_data[22] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1044.67 3260.02 1044.97 ; END END m_data[22]
  PIN m_data[23] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1069.15 3260.02 1069.45 ; END END m_data[23]
  PIN m_data[24] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1052.83 3260.02 1053.13 ; END END m_data[24]
  PIN m_data[25] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1086.83 3260.02 1087.13 ; END END m_data[25]
  PIN m_data[26] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1060.99 3260.02 1061.29 ; END END m_data[26]
  PIN m_data[27] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1093.63 3260.02 1093.93 ; END END m_data[27]
  PIN m_data[28] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1054.19 3260.02 1054.49 ; END END m_data[28]
  PIN m_data[29] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1048.75 3260.02 1049.05 ; END END m_data[29]
  PIN m_data[2] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1107.23 3260.02 1107.53 ; END END m_data[2]
  PIN m_data[30] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1041.95 3260.02 1042.25 ; END END m_data[30]
  PIN m_data[31] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1051.47 3260.02 1051.77 ; END END m_data[31]
  PIN m_data[32] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1150.75 3260.02 1151.05 ; END END m_data[32]
  PIN m_data[33] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1097.71 3260.02 1098.01 ; END END m_data[33]
  PIN m_data[34] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1112.67 3260.02 1112.97 ; END END m_data[34]
  PIN m_data[35] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1126.27 3260.02 1126.57 ; END END m_data[35]
  PIN m_data[36] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1142.59 3260.02 1142.89 ; END END m_data[36]
  PIN m_data[37] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1148.03 3260.02 1148.33 ; END END m_data[37]
  PIN m_data[38] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1149.39 3260.02 1149.69 ; END END m_data[38]
  PIN m_data[39] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1141.23 3260.02 1141.53 ; END END m_data[39]
  PIN m_data[3] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1081.39 3260.02 1081.69 ; END END m_data[3]
  PIN m_data[40] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1128.99 3260.02 1129.29 ; END END m_data[40]
  PIN m_data[41] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1131.71 3260.02 1132.01 ; END END m_data[41]
  PIN m_data[42] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1119.47 3260.02 1119.77 ; END END m_data[42]
  PIN m_data[43] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1090.91 3260.02 1091.21 ; END END m_data[43]
  PIN m_data[44] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1085.47 3260.02 1085.77 ; END END m_data[44]
  PIN m_data[45] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1074.59 3260.02 1074.89 ; END END m_data[45]
  PIN m_data[46] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1092.27 3260.02 1092.57 ; END END m_data[46]
  PIN m_data[47] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1080.03 3260.02 1080.33 ; END END m_data[47]
  PIN m_data[48] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1195.63 3260.02 1195.93 ; END END m_data[48]
  PIN m_data[49] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1115.39 3260.02 1115.69 ; END END m_data[49]
  PIN m_data[4] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1179.31 3260.02 1179.61 ; END END m_data[4]
  PIN m_data[50] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1173.87 3260.02 1174.17 ; END END m_data[50]
  PIN m_data[51] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1114.03 3260.02 1114.33 ; END END m_data[51]
  PIN m_data[52] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1158.91 3260.02 1159.21 ; END END m_data[52]
  PIN m_data[53] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1175.23 3260.02 1175.53 ; END END m_data[53]
  PIN m_data[54] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1186.11 3260.02 1186.41 ; END END m_data[54]
  PIN m_data[55] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1171.15 3260.02 1171.45 ; END END m_data[55]
  PIN m_data[56] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1105.87 3260.02 1106.17 ; END END m_data[56]
  PIN m_data[57] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1118.11 3260.02 1118.41 ; END END m_data[57]
  PIN m_data[58] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1167.07 3260.02 1167.37 ; END END m_data[58]
  PIN m_data[59] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1177.95 3260.02 1178.25 ; END END m_data[59]
  PIN m_data[5] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1188.83 3260.02 1189.13 ; END END m_data[5]
  PIN m_data[60] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1154.83 3260.02 1155.13 ; END END m_data[60]
  PIN m_data[61] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1196.99 3260.02 1197.29 ; END END m_data[61]
  PIN m_data[62] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1153.47 3260.02 1153.77 ; END END m_data[62]
  PIN m_data[63] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1162.99 3260.02 1163.29 ; END END m_data[63]
  PIN m_data[64] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1183.39 3260.02 1183.69 ; END END m_data[64]
  PIN m_data[65] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1211.95 3260.02 1212.25 ; END END m_data[65]
  PIN m_data[66] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1198.35 3260.02 1198.65 ; END END m_data[66]
  PIN m_data[67] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1108.59 3260.02 1108.89 ; END END m_data[67]
  PIN m_data[68] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1209.23 3260.02 1209.53 ; END END m_data[68]
  PIN m_data[69] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1169.79 3260.02 1170.09 ; END END m_data[69]
  PIN m_data[6] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1137.15 3260.02 1137.45 ; END END m_data[6]
  PIN m_data[70] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1207.87 3260.02 1208.17 ; END END m_data[70]
  PIN m_data[71] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1156.19 3260.02 1156.49 ; END END m_data[71]
  PIN m_data[72] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1194.27 3260.02 1194.57 ; END END m_data[72]
  PIN m_data[73] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1191.55 3260.02 1191.85 ; END END m_data[73]
  PIN m_data[74] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1210.59 3260.02 1210.89 ; END END m_data[74]
  PIN m_data[75] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1190.19 3260.02 1190.49 ; END END m_data[75]
  PIN m_data[76] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1152.11 3260.02 1152.41 ; END END m_data[76]
  PIN m_data[77] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1103.15 3260.02 1103.45 ; END END m_data[77]
  PIN m_data[78] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1094.99 3260.02 1095.29 ; END END m_data[78]
  PIN m_data[79] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1111.31 3260.02 1111.61 ; END END m_data[79]
  PIN m_data[7] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1139.87 3260.02 1140.17 ; END END m_data[7]
  PIN m_data[80] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1160.27 3260.02 1160.57 ; END END m_data[80]
  PIN m_data[81] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1122.19 3260.02 1122.49 ; END END m_data[81]
  PIN m_data[82] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1146.67 3260.02 1146.97 ; END END m_data[82]
  PIN m_data[83] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1216.03 3260.02 1216.33 ; END END m_data[83]
  PIN m_data[84] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1206.51 3260.02 1206.81 ; END END m_data[84]
  PIN m_data[85] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1100.43 3260.02 1100.73 ; END END m_data[85]
  PIN m_data[86] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1184.75 3260.02 1185.05 ; END END m_data[86]
  PIN m_data[87] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1202.43 3260.02 1202.73 ; END END m_data[87]
  PIN m_data[88] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1214.67 3260.02 1214.97 ; END END m_data[88]
  PIN m_data[89] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1176.59 3260.02 1176.89 ; END END m_data[89]
  PIN m_data[8] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1145.31 3260.02 1145.61 ; END END m_data[8]
  PIN m_data[90] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1182.03 3260.02 1182.33 ; END END m_data[90]
  PIN m_data[91] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1199.71 3260.02 1200.01 ; END END m_data[91]
  PIN m_data[92] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1104.51 3260.02 1104.81 ; END END m_data[92]
  PIN m_data[93] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1180.67 3260.02 1180.97 ; END END m_data[93]
  PIN m_data[94] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1213.31 3260.02 1213.61 ; END END m_data[94]
  PIN m_data[95] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1164.35 3260.02 1164.65 ; END END m_data[95]
  PIN m_data[96] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1203.79 3260.02 1204.09 ; END END m_data[96]
  PIN m_data[97] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1172.51 3260.02 1172.81 ; END END m_data[97]
  PIN m_data[98] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1116.75 3260.02 1117.05 ; END END m_data[98]
  PIN m_data[99] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1143.95 3260.02 1144.25 ; END END m_data[99]
  PIN m_data[9] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1099.07 3260.02 1099.37 ; END END m_data[9]
  PIN m_last DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1071.87 3260.02 1072.17 ; END END m_last
  PIN m_ready DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 3259.22 1031.07 3260.02 1031.37 ; END END m_ready
  PIN m_strobe DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 1630 2172.48 1630.3 2173.28 ; END END m_strobe
  PIN rst_core_n DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1500.68 0 1500.82 0.485 ; END END rst_core_n
  PIN rst_in_n DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 997.07 0.8 997.37 ; END END rst_in_n
  PIN s_data[0] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 915.47 0.8 915.77 ; END END s_data[0]
  PIN s_data[10] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 828.43 0.8 828.73 ; END END s_data[10]
  PIN s_data[11] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 846.11 0.8 846.41 ; END END s_data[11]
  PIN s_data[12] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 965.79 0.8 966.09 ; END END s_data[12]
  PIN s_data[13] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 780.83 0.8 781.13 ; END END s_data[13]
  PIN s_data[14] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 797.15 0.8 797.45 ; END END s_data[14]
  PIN s_data[15] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 824.35 0.8 824.65 ; END END s_data[15]
  PIN s_data[16] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 914.11 0.8 914.41 ; END END s_data[16]
  PIN s_data[17] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 929.07 0.8 929.37 ; END END s_data[17]
  PIN s_data[18] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 908.67 0.8 908.97 ; END END s_data[18]
  PIN s_data[19] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 840.67 0.8 840.97 ; END END s_data[19]
  PIN s_data[1] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 957.63 0.8 957.93 ; END END s_data[1]
  PIN s_data[20] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 944.03 0.8 944.33 ; END END s_data[20]
  PIN s_data[21] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 927.71 0.8 928.01 ; END END s_data[21]
  PIN s_data[22] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 910.03 0.8 910.33 ; END END s_data[22]
  PIN s_data[23] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 787.63 0.8 787.93 ; END END s_data[23]
  PIN s_data[24] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 866.51 0.8 866.81 ; END END s_data[24]
  PIN s_data[25] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 960.35 0.8 960.65 ; END END s_data[25]
  PIN s_data[26] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 788.99 0.8 789.29 ; END END s_data[26]
  PIN s_data[27] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 783.55 0.8 783.85 ; END END s_data[27]
  PIN s_data[28] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 786.27 0.8 786.57 ; END END s_data[28]
  PIN s_data[29] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 877.39 0.8 877.69 ; END END s_data[29]
  PIN s_data[2] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 899.15 0.8 899.45 ; END END s_data[2]
  PIN s_data[30] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 790.35 0.8 790.65 ; END END s_data[30]
  PIN s_data[31] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 782.19 0.8 782.49 ; END END s_data[31]
  PIN s_data[32] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 897.79 0.8 898.09 ; END END s_data[32]
  PIN s_data[33] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 862.43 0.8 862.73 ; END END s_data[33]
  PIN s_data[34] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 870.59 0.8 870.89 ; END END s_data[34]
  PIN s_data[35] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 934.51 0.8 934.81 ; END END s_data[35]
  PIN s_data[36] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 831.15 0.8 831.45 ; END END s_data[36]
  PIN s_data[37] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 858.35 0.8 858.65 ; END END s_data[37]
  PIN s_data[38] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 835.23 0.8 835.53 ; END END s_data[38]
  PIN s_data[39] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 813.47 0.8 813.77 ; END END s_data[39]
  PIN s_data[3] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 878.75 0.8 879.05 ; END END s_data[3]
  PIN s_data[40] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 793.07 0.8 793.37 ; END END s_data[40]
  PIN s_data[41] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 859.71 0.8 860.01 ; END END s_data[41]
  PIN s_data[42] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 885.55 0.8 885.85 ; END END s_data[42]
  PIN s_data[43] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 822.99 0.8 823.29 ; END END s_data[43]
  PIN s_data[44] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 809.39 0.8 809.69 ; END END s_data[44]
  PIN s_data[45] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 851.55 0.8 851.85 ; END END s_data[45]
  PIN s_data[46] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 791.71 0.8 792.01 ; END END s_data[46]
  PIN s_data[47] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 856.99 0.8 857.29 ; END END s_data[47]
  PIN s_data[48] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 916.83 0.8 917.13 ; END END s_data[48]
  PIN s_data[49] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 920.91 0.8 921.21 ; END END s_data[49]
  PIN s_data[4] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 968.51 0.8 968.81 ; END END s_data[4]
  PIN s_data[50] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 803.95 0.8 804.25 ; END END s_data[50]
  PIN s_data[51] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 884.19 0.8 884.49 ; END END s_data[51]
  PIN s_data[52] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 794.43 0.8 794.73 ; END END s_data[52]
  PIN s_data[53] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 888.27 0.8 888.57 ; END END s_data[53]
  PIN s_data[54] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 795.79 0.8 796.09 ; END END s_data[54]
  PIN s_data[55] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 784.91 0.8 785.21 ; END END s_data[55]
  PIN s_data[56] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 949.47 0.8 949.77 ; END END s_data[56]
  PIN s_data[57] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 931.79 0.8 932.09 ; END END s_data[57]
  PIN s_data[58] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 889.63 0.8 889.93 ; END END s_data[58]
  PIN s_data[59] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 907.31 0.8 907.61 ; END END s_data[59]
  PIN s_data[5] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 850.19 0.8 850.49 ; END END s_data[5]
  PIN s_data[60] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 939.95 0.8 940.25 ; END END s_data[60]
  PIN s_data[61] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 890.99 0.8 891.29 ; END END s_data[61]
  PIN s_data[62] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 832.51 0.8 832.81 ; END END s_data[62]
  PIN s_data[63] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 829.79 0.8 830.09 ; END END s_data[63]
  PIN s_data[6] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 963.07 0.8 963.37 ; END END s_data[6]
  PIN s_data[7] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 961.71 0.8 962.01 ; END END s_data[7]
  PIN s_data[8] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 967.15 0.8 967.45 ; END END s_data[8]
  PIN s_data[9] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 964.43 0.8 964.73 ; END END s_data[9]
  PIN s_last DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 959.67 0.8 959.97 ; END END s_last
  PIN s_ready DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 990.27 0.8 990.57 ; END END s_ready
  PIN s_valid DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met3 ; RECT 0 988.91 0.8 989.21 ; END END s_valid
  PIN scan_en DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1485.04 0 1485.18 0.485 ; END END scan_en
  PIN scan_in[0] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1421.56 0 1421.7 0.485 ; END END scan_in[0]
  PIN scan_in[1] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1422.48 0 1422.62 0.485 ; END END scan_in[1]
  PIN scan_in[2] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1423.4 0 1423.54 0.485 ; END END scan_in[2]
  PIN scan_in[3] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1424.32 0 1424.46 0.485 ; END END scan_in[3]
  PIN scan_in[4] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1425.24 0 1425.38 0.485 ; END END scan_in[4]
  PIN scan_in[5] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1426.16 0 1426.3 0.485 ; END END scan_in[5]
  PIN scan_in[6] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1427.08 0 1427.22 0.485 ; END END scan_in[6]
  PIN scan_in[7] DIRECTION INPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1497.92 0 1498.06 0.485 ; END END scan_in[7]
  PIN scan_out[0] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1484.12 0 1484.26 0.485 ; END END scan_out[0]
  PIN scan_out[1] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1485.96 0 1486.1 0.485 ; END END scan_out[1]
  PIN scan_out[2] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1487.8 0 1487.94 0.485 ; END END scan_out[2]
  PIN scan_out[3] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1489.64 0 1489.78 0.485 ; END END scan_out[3]
  PIN scan_out[4] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1492.4 0 1492.54 0.485 ; END END scan_out[4]
  PIN scan_out[5] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1494.24 0 1494.38 0.485 ; END END scan_out[5]
  PIN scan_out[6] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1496.08 0 1496.22 0.485 ; END END scan_out[6]
  PIN scan_out[7] DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1497 0 1497.14 0.485 ; END END scan_out[7]
  PIN st_busy DIRECTION INOUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1499.76 0 1499.9 0.485 ; END END st_busy
  PIN st_error DIRECTION OUTPUT ; USE SIGNAL ; PORT LAYER met2 ; RECT 1498.84 0 1498.98 0.485 ; END END st_error
  PIN VDD DIRECTION INOUT ; USE POWER ; PORT LAYER met5 ; RECT 3258.42 58.24 3260.02 61.44 ; LAYER met5 ; RECT 0 58.24 1.6 61.44 ; END END VDD
  PIN VSS DIRECTION INOUT ; USE GROUND ; PORT LAYER met5 ; RECT 3258.42 31.04 3260.02 34.24 ; LAYER met5 ; RECT 0 31.04 1.6 34.24 ; END END VSS
END dpm

END LIBRARY
