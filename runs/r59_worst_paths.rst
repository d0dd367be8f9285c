.. Written by scripts/worst_paths.tcl (make worst-paths) from sign-off's timing reports of run R59 (build/signoff/bream_ftc).

Worst timing paths of release 1.0 (R59)
=======================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

===========================================  ========================================  ==========  =====  =======
Startpoint                                   Endpoint                                  Slack (ps)  Depth  Buffers
===========================================  ========================================  ==========  =====  =======
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[413]$_DFF_P_/D``  +65.5       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[285]$_DFF_P_/D``  +65.8       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[270]$_DFF_P_/D``  +74.6       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[398]$_DFF_P_/D``  +74.7       34     8
``u_ingress_a.entry_data[0][16]$_DFFE_PP_``  ``u_merge.a_first$_DFF_P_/D``             +75.4       25     3
===========================================  ========================================  ==========  =====  =======

The list holds 22095 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_merge.mark_a[0]$_DFFE_PP_``              ``u_merge.mark_b[2]$_DFFE_PP_/SI``              +13.0       0      0
``u_ingress_b.entry_data[1][67]$_DFFE_PP_``  ``u_ingress_b.entry_data[0][70]$_DFFE_PP_/SI``  +13.3       0      0
``u_ingress_b.fetch_bin[4]$_DFFE_PP_``       ``u_ingress_b.u_ram.u_macro_high/raddr_in[4]``  +13.5       1      1
``u_scoreboard.history2[52]$_DFF_P_``        ``u_scoreboard.history1[180]$_DFF_P_/SI``       +13.5       0      0
``u_merge.op_data[91]$_DFFE_PP_``            ``u_merge.op_data[4]$_DFFE_PP_/SI``             +13.9       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 22035 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  =======================================  ==========  =====  =======
Startpoint      Endpoint                                 Slack (ps)  Depth  Buffers
==============  =======================================  ==========  =====  =======
``core_rst_n``  ``u_ingress_b.valid[1]$_DFF_P_/D``       +278.4      12     9
``core_rst_n``  ``u_ingress_b.valid[3]$_DFF_P_/D``       +286.4      12     9
``core_rst_n``  ``u_ingress_b.valid[0]$_DFF_P_/D``       +300.5      12     9
``core_rst_n``  ``u_ingress_b.valid[2]$_DFF_P_/D``       +300.6      12     9
``core_rst_n``  ``u_ingress_b.read_bin[3]$_DFFE_PP_/D``  +367.4      13     8
==============  =======================================  ==========  =====  =======

The list holds 22097 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_merge.mark_a[0]$_DFFE_PP_``              ``u_merge.mark_b[2]$_DFFE_PP_/SI``              +13.0       0      0
``u_ingress_b.entry_data[1][67]$_DFFE_PP_``  ``u_ingress_b.entry_data[0][70]$_DFFE_PP_/SI``  +13.3       0      0
``u_ingress_b.fetch_bin[4]$_DFFE_PP_``       ``u_ingress_b.u_ram.u_macro_high/raddr_in[4]``  +13.5       1      1
``u_scoreboard.history2[52]$_DFF_P_``        ``u_scoreboard.history1[180]$_DFF_P_/SI``       +13.5       0      0
``u_merge.op_data[91]$_DFFE_PP_``            ``u_merge.op_data[4]$_DFFE_PP_/SI``             +13.9       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 21604 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

===========================================  ========================================  ==========  =====  =======
Startpoint                                   Endpoint                                  Slack (ps)  Depth  Buffers
===========================================  ========================================  ==========  =====  =======
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[413]$_DFF_P_/D``  +65.5       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[285]$_DFF_P_/D``  +65.8       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[270]$_DFF_P_/D``  +74.6       34     8
``u_scoreboard.s2_end[5]$_DFF_P_``           ``u_scoreboard.s3_entry[398]$_DFF_P_/D``  +74.7       34     8
``u_ingress_a.entry_data[0][16]$_DFFE_PP_``  ``u_merge.a_first$_DFF_P_/D``             +75.4       25     3
===========================================  ========================================  ==========  =====  =======

The list holds 22107 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_merge.mark_a[0]$_DFFE_PP_``              ``u_merge.mark_b[2]$_DFFE_PP_/SI``              +13.0       0      0
``u_ingress_b.entry_data[1][67]$_DFFE_PP_``  ``u_ingress_b.entry_data[0][70]$_DFFE_PP_/SI``  +13.3       0      0
``u_ingress_b.fetch_bin[4]$_DFFE_PP_``       ``u_ingress_b.u_ram.u_macro_high/raddr_in[4]``  +13.5       1      1
``u_scoreboard.history2[52]$_DFF_P_``        ``u_scoreboard.history1[180]$_DFF_P_/SI``       +13.5       0      0
``u_merge.op_data[91]$_DFFE_PP_``            ``u_merge.op_data[4]$_DFFE_PP_/SI``             +13.9       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 21975 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

