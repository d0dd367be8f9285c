.. Written by scripts/worst_paths.tcl (make grade-worst-paths) from sign-off's timing reports of run R59 (build/signoff/bream_ftc_1g).

Worst timing paths of the 1.0 GHz grade (R59)
=============================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

==================================  =======================================  ==========  =====  =======
Startpoint                          Endpoint                                 Slack (ps)  Depth  Buffers
==================================  =======================================  ==========  =====  =======
``u_stats.inc[6]$_DFF_P_``          ``u_stats.count[223]$_DFF_P_/D``         +45.6       25     2
``u_stats.count[160]$_DFF_P_``      ``u_stats.count[191]$_DFF_P_/D``         +47.6       24     2
``u_scoreboard.s2_end[0]$_DFF_P_``  ``u_scoreboard.s3_entry[38]$_DFF_P_/D``  +49.9       28     8
``u_stats.inc[8]$_DFF_P_``          ``u_stats.count[287]$_DFF_P_/D``         +50.1       25     2
``u_stats.inc[2]$_DFF_P_``          ``u_stats.count[95]$_DFF_P_/D``          +50.6       26     3
==================================  =======================================  ==========  =====  =======

The list holds 22134 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_ingress_b.entry_data[3][106]$_DFFE_PP_``  ``u_ingress_b.entry_data[1][107]$_DFFE_PP_/SI``  +13.4       0      0
``u_ingress_a.entry_data[2][96]$_DFFE_PP_``   ``u_ingress_a.entry_data[1][96]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_data[2]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[2]``    +14.1       1      1
``u_ingress_b.entry_data[3][4]$_DFFE_PP_``    ``u_ingress_a.entry_data[3][8]$_DFFE_PP_/SI``    +14.1       0      0
``u_ingress_b.in_data[1]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[1]``    +14.1       1      1
============================================  ===============================================  ==========  =====  =======

The list holds 22073 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ========================================  ==========  =====  =======
Startpoint      Endpoint                                  Slack (ps)  Depth  Buffers
==============  ========================================  ==========  =====  =======
``core_rst_n``  ``u_ingress_b.ram_type[8]$_DFFE_PP_/D``   +199.8      12     9
``core_rst_n``  ``u_ingress_b.ram_type[6]$_DFFE_PP_/D``   +205.5      12     9
``core_rst_n``  ``u_ingress_b.ram_type[0]$_DFFE_PP_/D``   +210.0      12     9
``core_rst_n``  ``u_ingress_a.fetch_bin[0]$_DFFE_PP_/D``  +235.5      12     7
``core_rst_n``  ``u_ingress_b.fetch_bin[3]$_DFFE_PP_/D``  +245.7      12     8
==============  ========================================  ==========  =====  =======

The list holds 22135 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_ingress_b.entry_data[3][106]$_DFFE_PP_``  ``u_ingress_b.entry_data[1][107]$_DFFE_PP_/SI``  +13.4       0      0
``u_ingress_a.entry_data[2][96]$_DFFE_PP_``   ``u_ingress_a.entry_data[1][96]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_data[2]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[2]``    +14.1       1      1
``u_ingress_b.entry_data[3][4]$_DFFE_PP_``    ``u_ingress_a.entry_data[3][8]$_DFFE_PP_/SI``    +14.1       0      0
``u_ingress_b.in_data[1]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[1]``    +14.1       1      1
============================================  ===============================================  ==========  =====  =======

The list holds 21642 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

==================================  =======================================  ==========  =====  =======
Startpoint                          Endpoint                                 Slack (ps)  Depth  Buffers
==================================  =======================================  ==========  =====  =======
``u_stats.inc[6]$_DFF_P_``          ``u_stats.count[223]$_DFF_P_/D``         +45.6       25     2
``u_stats.count[160]$_DFF_P_``      ``u_stats.count[191]$_DFF_P_/D``         +47.6       24     2
``u_scoreboard.s2_end[0]$_DFF_P_``  ``u_scoreboard.s3_entry[38]$_DFF_P_/D``  +49.9       28     8
``u_stats.inc[8]$_DFF_P_``          ``u_stats.count[287]$_DFF_P_/D``         +50.1       25     2
``u_stats.inc[2]$_DFF_P_``          ``u_stats.count[95]$_DFF_P_/D``          +50.6       26     3
==================================  =======================================  ==========  =====  =======

The list holds 22145 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_ingress_b.entry_data[3][106]$_DFFE_PP_``  ``u_ingress_b.entry_data[1][107]$_DFFE_PP_/SI``  +13.4       0      0
``u_ingress_a.entry_data[2][96]$_DFFE_PP_``   ``u_ingress_a.entry_data[1][96]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_data[2]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[2]``    +14.1       1      1
``u_ingress_b.entry_data[3][4]$_DFFE_PP_``    ``u_ingress_a.entry_data[3][8]$_DFFE_PP_/SI``    +14.1       0      0
``u_ingress_b.in_data[1]$_DFF_P_``            ``u_ingress_b.u_ram.u_macro_low/wdata_in[1]``    +14.1       1      1
============================================  ===============================================  ==========  =====  =======

The list holds 22004 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

