.. Written by scripts/worst_paths.tcl (make holes3-worst-paths) from sign-off's timing reports of run R59 (build/signoff/bream_ftc_holes3).

Worst timing paths of the derivative with three holes (R59)
===========================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

======================================  ========================================  ==========  =====  =======
Startpoint                              Endpoint                                  Slack (ps)  Depth  Buffers
======================================  ========================================  ==========  =====  =======
``u_scoreboard.history2[545]$_DFF_P_``  ``u_scoreboard.s3_entry[230]$_DFF_P_/D``  +41.5       30     3
``u_scoreboard.history2[545]$_DFF_P_``  ``u_scoreboard.s3_entry[229]$_DFF_P_/D``  +41.7       30     3
``u_scoreboard.history2[545]$_DFF_P_``  ``u_scoreboard.s3_entry[101]$_DFF_P_/D``  +42.8       30     3
``u_scoreboard.history2[545]$_DFF_P_``  ``u_scoreboard.s3_entry[102]$_DFF_P_/D``  +43.1       30     4
``u_scoreboard.s2_end[11]$_DFF_P_``     ``u_scoreboard.s3_entry[125]$_DFF_P_/D``  +57.1       27     6
======================================  ========================================  ==========  =====  =======

The list holds 23345 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

=========================================  ============================================  ==========  =====  =======
Startpoint                                 Endpoint                                      Slack (ps)  Depth  Buffers
=========================================  ============================================  ==========  =====  =======
``u_formatter.evt_data[3]$_DFFE_PP_``      ``u_formatter.storage[9][47]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_valid$_DFF_P_``           ``u_ingress_b.u_ram.u_macro_high/wen_in``     +13.7       1      1
``u_stats.count[279]$_DFF_P_``             ``u_stats.count[377]$_DFF_P_/SI``             +13.9       0      0
``u_stats.count[353]$_DFF_P_``             ``u_stats.count[354]$_DFF_P_/SI``             +13.9       0      0
``u_ingress_a.type_mem[33][1]$_DFFE_PP_``  ``u_ingress_a.type_mem[33][2]$_DFFE_PP_/SI``  +13.9       0      0
=========================================  ============================================  ==========  =====  =======

The list holds 23285 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ========================================  ==========  =====  =======
Startpoint      Endpoint                                  Slack (ps)  Depth  Buffers
==============  ========================================  ==========  =====  =======
``core_rst_n``  ``u_ingress_a.fetch_bin[1]$_DFFE_PP_/D``  +330.0      15     9
``core_rst_n``  ``u_ingress_a.fetch_bin[3]$_DFFE_PP_/D``  +330.3      15     9
``core_rst_n``  ``u_stats.flow_data[6]$_DFFE_PP_/D``      +334.8      12     7
``core_rst_n``  ``u_stats.flow_data[226]$_DFFE_PP_/D``    +335.4      12     7
``core_rst_n``  ``u_stats.flow_data[24]$_DFFE_PP_/D``     +335.4      12     7
==============  ========================================  ==========  =====  =======

The list holds 23347 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

=========================================  ============================================  ==========  =====  =======
Startpoint                                 Endpoint                                      Slack (ps)  Depth  Buffers
=========================================  ============================================  ==========  =====  =======
``u_formatter.evt_data[3]$_DFFE_PP_``      ``u_formatter.storage[9][47]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_valid$_DFF_P_``           ``u_ingress_b.u_ram.u_macro_high/wen_in``     +13.7       1      1
``u_stats.count[279]$_DFF_P_``             ``u_stats.count[377]$_DFF_P_/SI``             +13.9       0      0
``u_stats.count[353]$_DFF_P_``             ``u_stats.count[354]$_DFF_P_/SI``             +13.9       0      0
``u_ingress_a.type_mem[33][1]$_DFFE_PP_``  ``u_ingress_a.type_mem[33][2]$_DFFE_PP_/SI``  +13.9       0      0
=========================================  ============================================  ==========  =====  =======

The list holds 22854 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

=======================================  ========================================  ==========  =====  =======
Startpoint                               Endpoint                                  Slack (ps)  Depth  Buffers
=======================================  ========================================  ==========  =====  =======
``u_scoreboard.history2[545]$_DFF_P_``   ``u_scoreboard.s3_entry[230]$_DFF_P_/D``  +41.5       30     3
``u_scoreboard.history2[545]$_DFF_P_``   ``u_scoreboard.s3_entry[229]$_DFF_P_/D``  +41.7       30     3
``u_scoreboard.history2[545]$_DFF_P_``   ``u_scoreboard.s3_entry[101]$_DFF_P_/D``  +42.8       30     3
``u_scoreboard.history2[545]$_DFF_P_``   ``u_scoreboard.s3_entry[102]$_DFF_P_/D``  +43.1       30     4
``u_formatter.evt_data[120]$_DFFE_PP_``  ``evt_data[120]``                         +51.4       2      2
=======================================  ========================================  ==========  =====  =======

The list holds 23357 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

=========================================  ============================================  ==========  =====  =======
Startpoint                                 Endpoint                                      Slack (ps)  Depth  Buffers
=========================================  ============================================  ==========  =====  =======
``u_formatter.evt_data[3]$_DFFE_PP_``      ``u_formatter.storage[9][47]$_DFFE_PP_/SI``   +13.5       0      0
``u_ingress_b.in_valid$_DFF_P_``           ``u_ingress_b.u_ram.u_macro_high/wen_in``     +13.7       1      1
``u_stats.count[279]$_DFF_P_``             ``u_stats.count[377]$_DFF_P_/SI``             +13.9       0      0
``u_stats.count[353]$_DFF_P_``             ``u_stats.count[354]$_DFF_P_/SI``             +13.9       0      0
``u_ingress_a.type_mem[33][1]$_DFFE_PP_``  ``u_ingress_a.type_mem[33][2]$_DFFE_PP_/SI``  +13.9       0      0
=========================================  ============================================  ==========  =====  =======

The list holds 23216 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

