.. Written by scripts/worst_paths.tcl (make lp-worst-paths) from sign-off's timing reports of run R38 (build/signoff/bream_ftc_lp).

Worst timing paths of the clock-gated release (R38)
===================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

====================================  ========================================  ==========  =====  =======
Startpoint                            Endpoint                                  Slack (ps)  Depth  Buffers
====================================  ========================================  ==========  =====  =======
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[369]$_DFF_P_/D``  +84.8       31     4
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[376]$_DFF_P_/D``  +87.0       30     3
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[497]$_DFF_P_/D``  +87.1       31     4
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[378]$_DFF_P_/D``  +90.9       30     3
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[505]$_DFF_P_/D``  +91.4       30     4
====================================  ========================================  ==========  =====  =======

The list holds 22197 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

====================================  =============================================  ==========  =====  =======
Startpoint                            Endpoint                                       Slack (ps)  Depth  Buffers
====================================  =============================================  ==========  =====  =======
``u_ingress_b.in_data[7]$_DFF_P_``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``  +15.6       1      1
``u_ingress_b.in_data[59]$_DFF_P_``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``         +16.6       0      0
``u_ingress_b.in_data[40]$_DFF_P_``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``         +16.7       0      0
``u_ingress_b.in_data[108]$_DFF_P_``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``         +16.8       0      0
``u_ingress_b.in_data[20]$_DFF_P_``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``         +17.0       0      0
====================================  =============================================  ==========  =====  =======

The list holds 22138 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ========================================  ==========  =====  =======
Startpoint      Endpoint                                  Slack (ps)  Depth  Buffers
==============  ========================================  ==========  =====  =======
``core_rst_n``  ``u_ingress_a.fetch_bin[1]$_DFFE_PP_/D``  +411.8      15     11
``core_rst_n``  ``u_ingress_a.fetch_bin[5]$_DFFE_PP_/D``  +411.9      15     11
``core_rst_n``  ``u_ingress_a.fetch_bin[2]$_DFFE_PP_/D``  +413.3      15     11
``core_rst_n``  ``u_ingress_a.fetch_bin[3]$_DFFE_PP_/D``  +414.3      15     11
``core_rst_n``  ``u_stats.count[185]$_DFF_P_/D``          +424.8      13     10
==============  ========================================  ==========  =====  =======

The list holds 22200 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

====================================  =============================================  ==========  =====  =======
Startpoint                            Endpoint                                       Slack (ps)  Depth  Buffers
====================================  =============================================  ==========  =====  =======
``u_ingress_b.in_data[7]$_DFF_P_``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``  +15.6       1      1
``u_ingress_b.in_data[59]$_DFF_P_``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``         +16.6       0      0
``u_ingress_b.in_data[40]$_DFF_P_``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``         +16.7       0      0
``u_ingress_b.in_data[108]$_DFF_P_``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``         +16.8       0      0
``u_ingress_b.in_data[20]$_DFF_P_``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``         +17.0       0      0
====================================  =============================================  ==========  =====  =======

The list holds 21704 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

====================================  ========================================  ==========  =====  =======
Startpoint                            Endpoint                                  Slack (ps)  Depth  Buffers
====================================  ========================================  ==========  =====  =======
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[369]$_DFF_P_/D``  +84.8       31     4
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[376]$_DFF_P_/D``  +87.0       30     3
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[497]$_DFF_P_/D``  +87.1       31     4
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[378]$_DFF_P_/D``  +90.9       30     3
``u_scoreboard.s3_entry[3]$_DFF_P_``  ``u_scoreboard.s3_entry[505]$_DFF_P_/D``  +91.4       30     4
====================================  ========================================  ==========  =====  =======

The list holds 22210 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

====================================  =============================================  ==========  =====  =======
Startpoint                            Endpoint                                       Slack (ps)  Depth  Buffers
====================================  =============================================  ==========  =====  =======
``u_ingress_b.in_data[7]$_DFF_P_``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``  +15.6       1      1
``u_ingress_b.in_data[59]$_DFF_P_``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``         +16.6       0      0
``u_ingress_b.in_data[40]$_DFF_P_``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``         +16.7       0      0
``u_ingress_b.in_data[108]$_DFF_P_``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``         +16.8       0      0
``u_ingress_b.in_data[20]$_DFF_P_``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``         +17.0       0      0
====================================  =============================================  ==========  =====  =======

The list holds 22067 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

