spare,type,x_um,y_um,nearest_um,farthest_um
spare_01_04_1,sg13g2_nand2_2,319.20,895.86,190,208
spare_02_03_1,sg13g2_nand2_2,523.20,699.30,3,399
spare_02_03_2,sg13g2_nor2_2,526.08,699.30,3,327
spare_02_03_3,sg13g2_nor2_2,528.96,699.30,6,320
spare_02_04_0,sg13g2_nand2_2,520.32,899.64,14,55
spare_02_04_1,sg13g2_nand2_2,523.68,892.08,3,89
spare_02_04_2,sg13g2_nor2_2,526.56,892.08,3,202
spare_02_04_3,sg13g2_nor2_2,526.56,895.86,198,207
spare_02_04_4,sg13g2_inv_2,530.88,892.08,74,212
spare_02_05_0,sg13g2_nand2_2,518.88,1092.42,166,212
spare_02_05_3,sg13g2_nor2_2,529.44,1092.42,181,399
spare_02_06_1,sg13g2_nand2_2,521.76,1285.20,10,325
spare_02_06_4,sg13g2_inv_2,531.84,1285.20,10,368
spare_03_02_0,sg13g2_nand2_2,724.32,506.52,3,193
spare_03_02_1,sg13g2_nand2_2,727.20,506.52,3,396
spare_03_02_3,sg13g2_nor2_2,732.96,506.52,9,204
spare_03_03_0,sg13g2_nand2_2,724.32,699.30,12,453
spare_03_03_1,sg13g2_nand2_2,727.20,699.30,3,198
spare_03_03_2,sg13g2_nor2_2,730.08,699.30,3,401
spare_03_03_3,sg13g2_nor2_2,732.96,699.30,6,607
spare_03_03_4,sg13g2_inv_2,735.84,699.30,12,267
spare_03_04_0,sg13g2_nand2_2,724.32,895.86,198,413
spare_03_04_1,sg13g2_nand2_2,727.20,895.86,3,202
spare_03_04_2,sg13g2_nor2_2,730.08,895.86,3,820
spare_03_04_3,sg13g2_nor2_2,732.96,899.64,3,909
spare_03_04_4,sg13g2_inv_2,735.84,899.64,3,238
spare_03_05_5,sg13g2_inv_2,737.76,1092.42,30,1001
spare_03_06_0,sg13g2_nand2_2,724.32,1285.20,203,600
spare_03_06_1,sg13g2_nand2_2,727.20,1285.20,6,580
spare_03_06_4,sg13g2_inv_2,732.96,1285.20,6,214
spare_03_07_4,sg13g2_inv_2,735.84,1481.76,249,418
spare_04_01_0,sg13g2_nand2_2,927.36,306.18,13,60
spare_04_01_1,sg13g2_nand2_2,930.72,302.40,6,79
spare_04_01_2,sg13g2_nor2_2,936.48,302.40,6,209
spare_04_02_0,sg13g2_nand2_2,927.84,502.74,198,407
spare_04_02_1,sg13g2_nand2_2,930.72,502.74,199,791
spare_04_02_2,sg13g2_nor2_2,933.60,502.74,12,204
spare_04_02_4,sg13g2_inv_2,940.32,498.96,169,221
spare_04_02_5,sg13g2_inv_2,942.24,498.96,12,39
spare_04_03_0,sg13g2_nand2_2,929.76,699.30,11,210
spare_04_03_1,sg13g2_nand2_2,932.16,695.52,11,397
spare_04_03_2,sg13g2_nor2_2,933.60,699.30,3,199
spare_04_03_3,sg13g2_nor2_2,936.48,699.30,3,405
spare_04_03_4,sg13g2_inv_2,937.44,695.52,11,597
spare_04_03_5,sg13g2_inv_2,943.20,695.52,11,205
spare_04_04_0,sg13g2_nand2_2,924.96,892.08,6,214
spare_04_04_1,sg13g2_nand2_2,927.84,892.08,16,213
spare_04_04_2,sg13g2_nor2_2,930.72,892.08,6,645
spare_04_04_3,sg13g2_nor2_2,937.44,888.30,16,404
spare_04_04_4,sg13g2_inv_2,940.32,895.86,16,405
spare_04_04_7,sg13g2_buf_2,946.56,895.86,382,601
spare_04_05_0,sg13g2_nand2_2,928.80,1092.42,6,208
spare_04_05_1,sg13g2_nand2_2,931.68,1092.42,197,403
spare_04_05_2,sg13g2_nor2_2,934.56,1092.42,6,203
spare_04_05_4,sg13g2_inv_2,940.32,1092.42,6,413
spare_04_06_0,sg13g2_nand2_2,928.80,1288.98,3,405
spare_04_06_1,sg13g2_nand2_2,931.68,1288.98,3,823
spare_04_06_2,sg13g2_nor2_2,934.56,1288.98,197,404
spare_04_06_3,sg13g2_nor2_2,937.44,1288.98,6,610
spare_04_07_0,sg13g2_nand2_2,928.80,1485.54,3,809
spare_04_07_1,sg13g2_nand2_2,931.68,1485.54,3,203
spare_04_07_4,sg13g2_inv_2,940.32,1485.54,12,593
spare_04_08_0,sg13g2_nand2_2,928.80,1534.68,3,645
spare_04_08_1,sg13g2_nand2_2,931.68,1534.68,3,673
spare_05_01_0,sg13g2_nand2_2,1132.80,306.18,6,208
spare_05_01_1,sg13g2_nand2_2,1135.68,306.18,3,217
spare_05_01_2,sg13g2_nor2_2,1138.56,306.18,3,407
spare_05_01_4,sg13g2_inv_2,1144.32,306.18,9,232
spare_05_02_0,sg13g2_nand2_2,1131.36,502.74,5,207
spare_05_02_1,sg13g2_nand2_2,1136.64,502.74,5,195
spare_05_02_2,sg13g2_nor2_2,1135.68,498.96,5,1012
spare_05_02_3,sg13g2_nor2_2,1140.96,498.96,13,405
spare_05_02_4,sg13g2_inv_2,1143.84,502.74,12,607
spare_05_03_0,sg13g2_nand2_2,1133.28,703.08,3,202
spare_05_03_1,sg13g2_nand2_2,1136.16,703.08,3,210
spare_05_03_2,sg13g2_nor2_2,1139.04,695.52,132,206
spare_05_03_3,sg13g2_nor2_2,1141.92,695.52,4,210
spare_05_03_4,sg13g2_inv_2,1142.40,699.30,4,13
spare_05_03_5,sg13g2_inv_2,1148.16,699.30,10,220
spare_05_04_0,sg13g2_nand2_2,1132.80,895.86,3,392
spare_05_04_1,sg13g2_nand2_2,1135.68,895.86,3,214
spare_05_04_4,sg13g2_inv_2,1144.32,895.86,201,400
spare_05_04_5,sg13g2_inv_2,1146.24,895.86,402,781
spare_05_05_1,sg13g2_nand2_2,1132.32,1092.42,14,791
spare_05_05_3,sg13g2_nor2_2,1142.40,1088.64,14,600
spare_05_05_4,sg13g2_inv_2,1137.12,1092.42,203,597
spare_05_06_0,sg13g2_nand2_2,1130.40,1285.20,9,392
spare_05_06_1,sg13g2_nand2_2,1135.68,1288.98,9,601
spare_05_06_2,sg13g2_nor2_2,1136.64,1292.76,5,408
spare_05_06_3,sg13g2_nor2_2,1141.44,1292.76,5,400
spare_05_07_0,sg13g2_nand2_2,1131.36,1489.32,10,602
spare_05_07_1,sg13g2_nand2_2,1135.20,1485.54,3,410
spare_05_07_2,sg13g2_nor2_2,1138.08,1485.54,3,600
spare_05_07_3,sg13g2_nor2_2,1141.44,1489.32,7,402
spare_06_02_0,sg13g2_nand2_2,1333.44,502.74,15,203
spare_06_02_1,sg13g2_nand2_2,1338.24,502.74,194,207
spare_06_02_5,sg13g2_inv_2,1348.80,502.74,15,589
spare_06_03_0,sg13g2_nand2_2,1334.40,699.30,9,199
spare_06_03_1,sg13g2_nand2_2,1339.68,695.52,9,612
spare_06_03_2,sg13g2_nor2_2,1337.28,699.30,197,199
spare_06_03_3,sg13g2_nor2_2,1343.52,695.52,203,598
spare_06_04_0,sg13g2_nand2_2,1336.80,895.86,197,201
spare_06_04_1,sg13g2_nand2_2,1339.68,895.86,3,259
spare_06_04_2,sg13g2_nor2_2,1342.56,895.86,3,790
spare_06_04_5,sg13g2_inv_2,1350.24,895.86,8,279
spare_06_05_0,sg13g2_nand2_2,1334.40,1088.64,6,600
spare_06_05_1,sg13g2_nand2_2,1336.80,1092.42,6,602
spare_06_05_2,sg13g2_nor2_2,1342.56,1092.42,6,199
spare_06_05_3,sg13g2_nor2_2,1348.32,1092.42,3,390
spare_06_05_4,sg13g2_inv_2,1351.20,1092.42,3,601
spare_06_05_5,sg13g2_inv_2,1348.32,1096.20,220,809
spare_06_06_0,sg13g2_nand2_2,1335.36,1288.98,8,198
spare_06_06_1,sg13g2_nand2_2,1339.20,1285.20,8,393
spare_06_06_2,sg13g2_nor2_2,1343.04,1288.98,8,205
spare_06_06_3,sg13g2_nor2_2,1345.92,1288.98,3,596
spare_06_06_4,sg13g2_inv_2,1348.80,1288.98,3,273
spare_06_06_6,sg13g2_buf_2,1352.16,1292.76,202,410
spare_06_07_0,sg13g2_nand2_2,1337.28,1485.54,5,781
spare_06_07_2,sg13g2_nor2_2,1342.56,1485.54,5,414
spare_07_04_0,sg13g2_nand2_2,1541.28,899.64,189,589
spare_07_04_4,sg13g2_inv_2,1550.40,895.86,122,820
spare_07_05_0,sg13g2_nand2_2,1541.28,1088.64,15,189
spare_07_05_1,sg13g2_nand2_2,1543.20,1096.20,173,809
spare_07_05_2,sg13g2_nor2_2,1546.08,1096.20,151,199
spare_07_05_3,sg13g2_nor2_2,1548.00,1088.64,10,598
spare_07_05_4,sg13g2_inv_2,1552.80,1092.42,15,237
spare_07_05_5,sg13g2_inv_2,1554.72,1092.42,10,191
spare_07_06_0,sg13g2_nand2_2,1540.32,1288.98,165,603
spare_07_06_1,sg13g2_nand2_2,1547.04,1288.98,130,610
spare_07_06_2,sg13g2_nor2_2,1545.60,1285.20,85,1001
spare_07_07_0,sg13g2_nand2_2,1540.32,1485.54,3,601
spare_07_07_1,sg13g2_nand2_2,1543.20,1485.54,3,790
spare_07_07_2,sg13g2_nor2_2,1546.56,1481.76,10,208
spare_08_04_1,sg13g2_nand2_2,1748.16,895.86,3,201
spare_08_04_2,sg13g2_nor2_2,1751.04,895.86,3,1012
spare_08_04_5,sg13g2_inv_2,1756.32,895.86,8,447
spare_08_05_0,sg13g2_nand2_2,1744.80,1096.20,8,253
spare_08_05_1,sg13g2_nand2_2,1749.60,1096.20,64,363
spare_08_05_2,sg13g2_nor2_2,1752.48,1092.42,201,279
spare_08_05_3,sg13g2_nor2_2,1752.96,1096.20,3,58
spare_08_05_4,sg13g2_inv_2,1755.84,1096.20,3,328
spare_08_05_5,sg13g2_inv_2,1758.72,1092.42,55,99
spare_08_06_0,sg13g2_nand2_2,1743.84,1285.20,15,59
spare_08_06_1,sg13g2_nand2_2,1744.32,1288.98,10,53
spare_08_06_2,sg13g2_nor2_2,1751.04,1292.76,10,823
spare_09_05_0,sg13g2_nand2_2,1810.08,1088.64,4,163
spare_09_05_1,sg13g2_nand2_2,1807.20,1092.42,3,253
spare_09_05_2,sg13g2_nor2_2,1810.08,1092.42,3,64
