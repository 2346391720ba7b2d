.. Written by scripts/pin_table.tcl from the final database of acq_bank (6_final.odb, sha256 10532adb6e988ac30a9e03563ef916d1f1a579465ec7af44b72143f353d1c218). Do not edit.

Die outline of ``acq_bank``, 345.46 x 690.92 um over its bounding box, with its vertices in order (um):

======  ======  ======
vertex  x       y
======  ======  ======
1       0.00    0.00
2       0.00    690.92
3       345.46  690.92
4       345.46  0.00
======  ======  ======

Its edges (um):

=====  ================  ================  ======
edge   from              to                length
=====  ================  ================  ======
west   (0.00, 0.00)      (0.00, 690.92)    690.92
north  (0.00, 690.92)    (345.46, 690.92)  345.46
east   (345.46, 690.92)  (345.46, 0.00)    690.92
south  (345.46, 0.00)    (0.00, 0.00)      345.46
=====  ================  ================  ======

Signal pins, by edge and along it, with each pin shape's centre and size (um):

================  ===  =====  =====  ======  ======  ===========
port              dir  edge   layer  x       y       size
================  ===  =====  =====  ======  ======  ===========
sym_valid         in   north  met2   8.97    690.42  0.14 x 1.00
sym_sign_i        in   north  met2   16.33   690.42  0.14 x 1.00
sym_sign_q        in   north  met2   23.69   690.42  0.14 x 1.00
ctl_restart       in   north  met2   31.05   690.42  0.14 x 1.00
ctl_rate_mask[0]  in   north  met2   38.41   690.42  0.14 x 1.00
ctl_rate_mask[1]  in   north  met2   45.31   690.42  0.14 x 1.00
ctl_rate_mask[2]  in   north  met2   52.67   690.42  0.14 x 1.00
ctl_rate_mask[3]  in   north  met2   60.03   690.42  0.14 x 1.00
ctl_rate_mask[4]  in   north  met2   67.39   690.42  0.14 x 1.00
clk_core          in   north  met2   81.65   690.42  0.14 x 1.00
rst_core_n        in   north  met2   89.01   690.42  0.14 x 1.00
drain_req         in   north  met2   103.73  690.42  0.14 x 1.00
drain_valid       out  north  met2   111.09  690.42  0.14 x 1.00
drain_last        out  north  met2   117.99  690.42  0.14 x 1.00
drain_count[0]    out  north  met2   125.35  690.42  0.14 x 1.00
drain_count[1]    out  north  met2   132.71  690.42  0.14 x 1.00
drain_count[2]    out  north  met2   140.07  690.42  0.14 x 1.00
drain_count[3]    out  north  met2   147.43  690.42  0.14 x 1.00
drain_count[4]    out  north  met2   154.33  690.42  0.14 x 1.00
drain_count[5]    out  north  met2   161.69  690.42  0.14 x 1.00
drain_count[6]    out  north  met2   169.05  690.42  0.14 x 1.00
drain_count[7]    out  north  met2   176.41  690.42  0.14 x 1.00
drain_count[8]    out  north  met2   183.77  690.42  0.14 x 1.00
drain_count[9]    out  north  met2   191.13  690.42  0.14 x 1.00
drain_hyp[0]      out  north  met2   198.03  690.42  0.14 x 1.00
drain_hyp[1]      out  north  met2   205.39  690.42  0.14 x 1.00
drain_hyp[2]      out  north  met2   212.75  690.42  0.14 x 1.00
drain_hyp[3]      out  north  met2   220.11  690.42  0.14 x 1.00
drain_hyp[4]      out  north  met2   227.47  690.42  0.14 x 1.00
drain_hyp[5]      out  north  met2   234.37  690.42  0.14 x 1.00
drain_hyp[6]      out  north  met2   241.73  690.42  0.14 x 1.00
drain_pending     out  north  met2   249.09  690.42  0.14 x 1.00
drain_overrun     out  north  met2   256.45  690.42  0.14 x 1.00
scan_en           in   north  met2   270.71  690.42  0.14 x 1.00
test_mode         in   north  met2   278.07  690.42  0.14 x 1.00
scan_in[0]        in   north  met2   285.43  690.42  0.14 x 1.00
scan_in[1]        in   north  met2   292.79  690.42  0.14 x 1.00
scan_in[2]        in   north  met2   300.15  690.42  0.14 x 1.00
scan_in[3]        in   north  met2   307.05  690.42  0.14 x 1.00
scan_out[0]       out  north  met2   314.41  690.42  0.14 x 1.00
scan_out[1]       out  north  met2   321.77  690.42  0.14 x 1.00
scan_out[2]       out  north  met2   329.13  690.42  0.14 x 1.00
scan_out[3]       out  north  met2   336.49  690.42  0.14 x 1.00
================  ===  =====  =====  ======  ======  ===========

Supply pins, grouped by net, edge, layer and shape size, with the first and last shape's centre and the pitch between them (um):

====  ====  =====  =============  ======  ===============  ================  =====
net   edge  layer  size           shapes  first            last              pitch
====  ====  =====  =============  ======  ===============  ================  =====
VGND  core  met4   1.60 x 680.48  12      (19.32, 345.44)  (322.92, 345.44)  27.60
VPWR  core  met4   1.60 x 680.48  12      (33.12, 345.44)  (336.72, 345.44)  27.60
====  ====  =====  =============  ======  ===============  ================  =====
