.. Written by scripts/pin_table.tcl from the final database of acq_top (6_final.odb, sha256 4079d45bb6990c13a20b6cdd240093eabca86fbb0a6642477b935c21d901e3d8). Do not edit.

Die outline of ``acq_top``, 3181.36 x 2393.60 um over its bounding box, with its vertices in order (um):

======  =======  =======
vertex  x        y
======  =======  =======
1       0.00     0.00
2       0.00     2393.60
3       1759.04  2393.60
4       1759.04  1444.32
5       3181.36  1444.32
6       3181.36  0.00
======  =======  =======

Its edges (um):

===========  ==================  ==================  =======
edge         from                to                  length
===========  ==================  ==================  =======
west         (0.00, 0.00)        (0.00, 2393.60)     2393.60
north        (0.00, 2393.60)     (1759.04, 2393.60)  1759.04
notch west   (1759.04, 2393.60)  (1759.04, 1444.32)  949.28
notch south  (1759.04, 1444.32)  (3181.36, 1444.32)  1422.32
east         (3181.36, 1444.32)  (3181.36, 0.00)     1444.32
south        (3181.36, 0.00)     (0.00, 0.00)        3181.36
===========  ==================  ==================  =======

Signal pins, by edge and along it, with each pin shape's centre and size (um):

================  ===  ===========  =====  =======  =======  ===========
port              dir  edge         layer  x        y        size
================  ===  ===========  =====  =======  =======  ===========
sym0_i[0]         in   west         met3   0.50     735.42   1.00 x 0.30
sym0_i[1]         in   west         met3   0.50     761.94   1.00 x 0.30
sym0_i[2]         in   west         met3   0.50     788.46   1.00 x 0.30
sym0_i[3]         in   west         met3   0.50     814.98   1.00 x 0.30
sym0_q[0]         in   west         met3   0.50     841.50   1.00 x 0.30
sym0_q[1]         in   west         met3   0.50     868.02   1.00 x 0.30
sym0_q[2]         in   west         met3   0.50     894.54   1.00 x 0.30
sym0_q[3]         in   west         met3   0.50     921.06   1.00 x 0.30
sym0_valid        in   west         met3   0.50     947.58   1.00 x 0.30
sym1_i[0]         in   west         met3   0.50     974.10   1.00 x 0.30
sym1_i[1]         in   west         met3   0.50     1000.62  1.00 x 0.30
sym1_i[2]         in   west         met3   0.50     1027.14  1.00 x 0.30
sym1_i[3]         in   west         met3   0.50     1054.34  1.00 x 0.30
sym1_q[0]         in   west         met3   0.50     1080.86  1.00 x 0.30
sym1_q[1]         in   west         met3   0.50     1107.38  1.00 x 0.30
sym1_q[2]         in   west         met3   0.50     1133.90  1.00 x 0.30
sym1_q[3]         in   west         met3   0.50     1160.42  1.00 x 0.30
sym1_valid        in   west         met3   0.50     1186.94  1.00 x 0.30
sym2_i[0]         in   west         met3   0.50     1213.46  1.00 x 0.30
sym2_i[1]         in   west         met3   0.50     1239.98  1.00 x 0.30
sym2_i[2]         in   west         met3   0.50     1266.50  1.00 x 0.30
sym2_i[3]         in   west         met3   0.50     1293.02  1.00 x 0.30
sym2_q[0]         in   west         met3   0.50     1319.54  1.00 x 0.30
sym2_q[1]         in   west         met3   0.50     1346.74  1.00 x 0.30
sym2_q[2]         in   west         met3   0.50     1373.26  1.00 x 0.30
sym2_q[3]         in   west         met3   0.50     1399.78  1.00 x 0.30
sym2_valid        in   west         met3   0.50     1426.30  1.00 x 0.30
sym3_i[0]         in   west         met3   0.50     1452.82  1.00 x 0.30
sym3_i[1]         in   west         met3   0.50     1479.34  1.00 x 0.30
sym3_i[2]         in   west         met3   0.50     1505.86  1.00 x 0.30
sym3_i[3]         in   west         met3   0.50     1532.38  1.00 x 0.30
sym3_q[0]         in   west         met3   0.50     1558.90  1.00 x 0.30
sym3_q[1]         in   west         met3   0.50     1585.42  1.00 x 0.30
sym3_q[2]         in   west         met3   0.50     1611.94  1.00 x 0.30
sym3_q[3]         in   west         met3   0.50     1638.46  1.00 x 0.30
sym3_valid        in   west         met3   0.50     1665.66  1.00 x 0.30
vit0_ready        in   notch south  met2   1789.63  1443.82  0.28 x 1.00
vit0_valid        out  notch south  met2   1811.25  1443.82  0.28 x 1.00
vit0_x[0]         out  notch south  met2   1832.41  1443.82  0.28 x 1.00
vit0_x[1]         out  notch south  met2   1854.03  1443.82  0.28 x 1.00
vit0_x[2]         out  notch south  met2   1875.19  1443.82  0.28 x 1.00
vit0_x[3]         out  notch south  met2   1896.81  1443.82  0.28 x 1.00
vit0_x_erase      out  notch south  met2   1917.97  1443.82  0.28 x 1.00
vit0_y[0]         out  notch south  met2   1939.59  1443.82  0.28 x 1.00
vit0_y[1]         out  notch south  met2   1960.75  1443.82  0.28 x 1.00
vit0_y[2]         out  notch south  met2   1982.37  1443.82  0.28 x 1.00
vit0_y[3]         out  notch south  met2   2003.53  1443.82  0.28 x 1.00
vit0_y_erase      out  notch south  met2   2025.15  1443.82  0.28 x 1.00
vit1_ready        in   notch south  met2   2046.31  1443.82  0.28 x 1.00
vit1_valid        out  notch south  met2   2067.93  1443.82  0.28 x 1.00
vit1_x[0]         out  notch south  met2   2089.09  1443.82  0.28 x 1.00
vit1_x[1]         out  notch south  met2   2110.71  1443.82  0.28 x 1.00
vit1_x[2]         out  notch south  met2   2131.87  1443.82  0.28 x 1.00
vit1_x[3]         out  notch south  met2   2153.49  1443.82  0.28 x 1.00
vit1_x_erase      out  notch south  met2   2175.11  1443.82  0.28 x 1.00
vit1_y[0]         out  notch south  met2   2196.27  1443.82  0.28 x 1.00
vit1_y[1]         out  notch south  met2   2217.89  1443.82  0.28 x 1.00
vit1_y[2]         out  notch south  met2   2239.05  1443.82  0.28 x 1.00
vit1_y[3]         out  notch south  met2   2260.67  1443.82  0.28 x 1.00
vit1_y_erase      out  notch south  met2   2281.83  1443.82  0.28 x 1.00
vit2_ready        in   notch south  met2   2404.19  1443.82  0.28 x 1.00
vit2_valid        out  notch south  met2   2432.71  1443.82  0.28 x 1.00
vit2_x[0]         out  notch south  met2   2461.23  1443.82  0.28 x 1.00
vit2_x[1]         out  notch south  met2   2489.75  1443.82  0.28 x 1.00
vit2_x[2]         out  notch south  met2   2518.27  1443.82  0.28 x 1.00
vit2_x[3]         out  notch south  met2   2546.79  1443.82  0.28 x 1.00
vit2_x_erase      out  notch south  met2   2575.31  1443.82  0.28 x 1.00
vit2_y[0]         out  notch south  met2   2603.37  1443.82  0.28 x 1.00
vit2_y[1]         out  notch south  met2   2631.89  1443.82  0.28 x 1.00
vit2_y[2]         out  notch south  met2   2660.41  1443.82  0.28 x 1.00
vit2_y[3]         out  notch south  met2   2688.93  1443.82  0.28 x 1.00
vit2_y_erase      out  notch south  met2   2717.45  1443.82  0.28 x 1.00
vit3_ready        in   notch south  met2   2745.97  1443.82  0.28 x 1.00
vit3_valid        out  notch south  met2   2774.49  1443.82  0.28 x 1.00
vit3_x[0]         out  notch south  met2   2803.01  1443.82  0.28 x 1.00
vit3_x[1]         out  notch south  met2   2831.07  1443.82  0.28 x 1.00
vit3_x[2]         out  notch south  met2   2859.59  1443.82  0.28 x 1.00
vit3_x[3]         out  notch south  met2   2888.11  1443.82  0.28 x 1.00
vit3_x_erase      out  notch south  met2   2916.63  1443.82  0.28 x 1.00
vit3_y[0]         out  notch south  met2   2945.15  1443.82  0.28 x 1.00
vit3_y[1]         out  notch south  met2   2973.67  1443.82  0.28 x 1.00
vit3_y[2]         out  notch south  met2   3002.19  1443.82  0.28 x 1.00
vit3_y[3]         out  notch south  met2   3030.71  1443.82  0.28 x 1.00
vit3_y_erase      out  notch south  met2   3058.77  1443.82  0.28 x 1.00
clk_core          in   south        met2   1540.31  0.50     0.28 x 1.00
clk_ring          in   south        met2   1557.33  0.50     0.28 x 1.00
rst_core_n        in   south        met2   1574.35  0.50     0.28 x 1.00
rst_ring_n        in   south        met2   1591.37  0.50     0.28 x 1.00
test_mode         in   south        met2   1608.39  0.50     0.28 x 1.00
scan_en           in   south        met2   1625.41  0.50     0.28 x 1.00
scan_in[0]        in   south        met2   1642.43  0.50     0.28 x 1.00
scan_in[1]        in   south        met2   1659.45  0.50     0.28 x 1.00
scan_in[2]        in   south        met2   1676.01  0.50     0.28 x 1.00
scan_in[3]        in   south        met2   1693.03  0.50     0.28 x 1.00
scan_in[4]        in   south        met2   1710.05  0.50     0.28 x 1.00
scan_in[5]        in   south        met2   1727.07  0.50     0.28 x 1.00
scan_in[6]        in   south        met2   1744.09  0.50     0.28 x 1.00
scan_in[7]        in   south        met2   1761.11  0.50     0.28 x 1.00
scan_in[8]        in   south        met2   1778.13  0.50     0.28 x 1.00
scan_in[9]        in   south        met2   1795.15  0.50     0.28 x 1.00
scan_in[10]       in   south        met2   1812.17  0.50     0.28 x 1.00
scan_in[11]       in   south        met2   1829.19  0.50     0.28 x 1.00
scan_in[12]       in   south        met2   1845.75  0.50     0.28 x 1.00
scan_in[13]       in   south        met2   1862.77  0.50     0.28 x 1.00
scan_in[14]       in   south        met2   1879.79  0.50     0.28 x 1.00
scan_in[15]       in   south        met2   1896.81  0.50     0.28 x 1.00
scan_in[16]       in   south        met2   1913.83  0.50     0.28 x 1.00
scan_in[17]       in   south        met2   1930.85  0.50     0.28 x 1.00
scan_in[18]       in   south        met2   1947.87  0.50     0.28 x 1.00
scan_in[19]       in   south        met2   1964.89  0.50     0.28 x 1.00
scan_out[0]       out  south        met2   1981.91  0.50     0.28 x 1.00
scan_out[1]       out  south        met2   1998.93  0.50     0.28 x 1.00
scan_out[2]       out  south        met2   2015.49  0.50     0.28 x 1.00
scan_out[3]       out  south        met2   2032.51  0.50     0.28 x 1.00
scan_out[4]       out  south        met2   2049.53  0.50     0.28 x 1.00
scan_out[5]       out  south        met2   2066.55  0.50     0.28 x 1.00
scan_out[6]       out  south        met2   2083.57  0.50     0.28 x 1.00
scan_out[7]       out  south        met2   2100.59  0.50     0.28 x 1.00
scan_out[8]       out  south        met2   2117.61  0.50     0.28 x 1.00
scan_out[9]       out  south        met2   2134.63  0.50     0.28 x 1.00
scan_out[10]      out  south        met2   2151.65  0.50     0.28 x 1.00
scan_out[11]      out  south        met2   2168.67  0.50     0.28 x 1.00
scan_out[12]      out  south        met2   2185.23  0.50     0.28 x 1.00
scan_out[13]      out  south        met2   2202.25  0.50     0.28 x 1.00
scan_out[14]      out  south        met2   2219.27  0.50     0.28 x 1.00
scan_out[15]      out  south        met2   2236.29  0.50     0.28 x 1.00
scan_out[16]      out  south        met2   2253.31  0.50     0.28 x 1.00
scan_out[17]      out  south        met2   2270.33  0.50     0.28 x 1.00
scan_out[18]      out  south        met2   2287.35  0.50     0.28 x 1.00
scan_out[19]      out  south        met2   2304.37  0.50     0.28 x 1.00
ring_in_data[0]   in   south        met2   2321.39  0.50     0.28 x 1.00
ring_in_data[1]   in   south        met2   2337.95  0.50     0.28 x 1.00
ring_in_data[2]   in   south        met2   2354.97  0.50     0.28 x 1.00
ring_in_data[3]   in   south        met2   2371.99  0.50     0.28 x 1.00
ring_in_data[4]   in   south        met2   2389.01  0.50     0.28 x 1.00
ring_in_data[5]   in   south        met2   2406.03  0.50     0.28 x 1.00
ring_in_data[6]   in   south        met2   2423.05  0.50     0.28 x 1.00
ring_in_data[7]   in   south        met2   2440.07  0.50     0.28 x 1.00
ring_in_frame     in   south        met2   2457.09  0.50     0.28 x 1.00
ring_out_data[0]  out  south        met2   2474.11  0.50     0.28 x 1.00
ring_out_data[1]  out  south        met2   2491.13  0.50     0.28 x 1.00
ring_out_data[2]  out  south        met2   2507.69  0.50     0.28 x 1.00
ring_out_data[3]  out  south        met2   2524.71  0.50     0.28 x 1.00
ring_out_data[4]  out  south        met2   2541.73  0.50     0.28 x 1.00
ring_out_data[5]  out  south        met2   2558.75  0.50     0.28 x 1.00
ring_out_data[6]  out  south        met2   2575.77  0.50     0.28 x 1.00
ring_out_data[7]  out  south        met2   2592.79  0.50     0.28 x 1.00
ring_out_frame    out  south        met2   2609.81  0.50     0.28 x 1.00
lock0_hyp[0]      out  south        met2   2626.83  0.50     0.28 x 1.00
lock0_hyp[1]      out  south        met2   2643.85  0.50     0.28 x 1.00
lock0_hyp[2]      out  south        met2   2660.87  0.50     0.28 x 1.00
lock0_hyp[3]      out  south        met2   2677.43  0.50     0.28 x 1.00
lock0_hyp[4]      out  south        met2   2694.45  0.50     0.28 x 1.00
lock0_hyp[5]      out  south        met2   2711.47  0.50     0.28 x 1.00
lock0_hyp[6]      out  south        met2   2728.49  0.50     0.28 x 1.00
lock0_locked      out  south        met2   2745.51  0.50     0.28 x 1.00
lock1_hyp[0]      out  south        met2   2762.53  0.50     0.28 x 1.00
lock1_hyp[1]      out  south        met2   2779.55  0.50     0.28 x 1.00
lock1_hyp[2]      out  south        met2   2796.57  0.50     0.28 x 1.00
lock1_hyp[3]      out  south        met2   2813.59  0.50     0.28 x 1.00
lock1_hyp[4]      out  south        met2   2830.61  0.50     0.28 x 1.00
lock1_hyp[5]      out  south        met2   2847.17  0.50     0.28 x 1.00
lock1_hyp[6]      out  south        met2   2864.19  0.50     0.28 x 1.00
lock1_locked      out  south        met2   2881.21  0.50     0.28 x 1.00
lock2_hyp[0]      out  south        met2   2898.23  0.50     0.28 x 1.00
lock2_hyp[1]      out  south        met2   2915.25  0.50     0.28 x 1.00
lock2_hyp[2]      out  south        met2   2932.27  0.50     0.28 x 1.00
lock2_hyp[3]      out  south        met2   2949.29  0.50     0.28 x 1.00
lock2_hyp[4]      out  south        met2   2966.31  0.50     0.28 x 1.00
lock2_hyp[5]      out  south        met2   2983.33  0.50     0.28 x 1.00
lock2_hyp[6]      out  south        met2   2999.89  0.50     0.28 x 1.00
lock2_locked      out  south        met2   3016.91  0.50     0.28 x 1.00
lock3_hyp[0]      out  south        met2   3033.93  0.50     0.28 x 1.00
lock3_hyp[1]      out  south        met2   3050.95  0.50     0.28 x 1.00
lock3_hyp[2]      out  south        met2   3067.97  0.50     0.28 x 1.00
lock3_hyp[3]      out  south        met2   3084.99  0.50     0.28 x 1.00
lock3_hyp[4]      out  south        met2   3102.01  0.50     0.28 x 1.00
lock3_hyp[5]      out  south        met2   3119.03  0.50     0.28 x 1.00
lock3_hyp[6]      out  south        met2   3136.05  0.50     0.28 x 1.00
lock3_locked      out  south        met2   3153.07  0.50     0.28 x 1.00
================  ===  ===========  =====  =======  =======  ===========

Supply pins, grouped by net, edge, layer and shape size, with the first and last shape's centre and the pitch between them (um):

===  ====  =====  ===========  ======  ================  ==================  =====
net  edge  layer  size         shapes  first             last                pitch
===  ====  =====  ===========  ======  ================  ==================  =====
VDD  east  met5   3.20 x 3.20  26      (3179.76, 65.28)  (3179.76, 1425.28)  54.40
VDD  east  met5   1.60 x 3.20  26      (3180.56, 65.28)  (3180.56, 1425.28)  54.40
VDD  west  met5   3.20 x 3.20  43      (1.60, 65.28)     (1.60, 2350.08)     54.40
VDD  west  met5   1.60 x 3.20  43      (0.80, 65.28)     (0.80, 2350.08)     54.40
VSS  east  met5   3.20 x 3.20  26      (3179.76, 38.08)  (3179.76, 1398.08)  54.40
VSS  east  met5   1.60 x 3.20  26      (3180.56, 38.08)  (3180.56, 1398.08)  54.40
VSS  west  met5   3.20 x 3.20  44      (1.60, 38.08)     (1.60, 2377.28)     54.40
VSS  west  met5   1.60 x 3.20  44      (0.80, 38.08)     (0.80, 2377.28)     54.40
===  ====  =====  ===========  ======  ================  ==================  =====
