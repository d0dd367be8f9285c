.. Written by scripts/worst_paths.tcl (make worst-paths) from sign-off's timing reports of run R14's --release run of signoff/bream_ftc_eco1.toml.

Worst timing paths of release 1.1 with balanced chains (R14, --release)
=======================================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

====================================  ========================================  ==========  =====  =======
Startpoint                            Endpoint                                  Slack (ps)  Depth  Buffers
====================================  ========================================  ==========  =====  =======
``u_scoreboard.s2_seq[1]$_DFF_P_``    ``u_scoreboard.s3_entry[272]$_DFF_P_/D``  +67.7       30     3
``u_formatter.fmt_free[2]$_DFF_P_``   ``u_merge.mark_ok_a$_DFF_P_/D``           +67.7       25     9
``u_scoreboard.history1[0]$_DFF_P_``  ``u_scoreboard.s3_entry[106]$_DFF_P_/D``  +69.3       28     5
``u_scoreboard.s2_seq[1]$_DFF_P_``    ``u_scoreboard.s3_entry[283]$_DFF_P_/D``  +72.6       31     4
``u_scoreboard.history1[0]$_DFF_P_``  ``u_scoreboard.s3_entry[234]$_DFF_P_/D``  +72.9       28     5
====================================  ========================================  ==========  =====  =======

The list holds 22134 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

===========================================  ===============================================  ==========  =====  =======
Startpoint                                   Endpoint                                         Slack (ps)  Depth  Buffers
===========================================  ===============================================  ==========  =====  =======
``u_scoreboard.ev0_data[43]$_DFF_P_``        ``u_formatter.storage[9][75]$_DFFE_PP_/SI``      +11.7       0      0
``u_ingress_a.entry_type[0][2]$_DFFE_PP_``   ``u_ingress_a.entry_type[1][2]$_DFFE_PP_/SI``    +12.2       0      0
``u_ingress_b.entry_data[1][62]$_DFFE_PP_``  ``u_ingress_b.entry_data[2][127]$_DFFE_PP_/SI``  +13.5       0      0
``u_merge.op_ts[20]$_DFFE_PP_``              ``u_scoreboard.s1_ts[18]$_DFF_P_/SI``            +13.6       0      0
``u_formatter.storage[13][80]$_DFFE_PP_``    ``u_formatter.storage[9][19]$_DFFE_PP_/SI``      +13.7       0      0
===========================================  ===============================================  ==========  =====  =======

The list holds 22073 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ======================================  ==========  =====  =======
Startpoint      Endpoint                                Slack (ps)  Depth  Buffers
==============  ======================================  ==========  =====  =======
``core_rst_n``  ``u_stats.flow_data[192]$_DFFE_PP_/D``  +452.1      14     10
``core_rst_n``  ``u_stats.flow_data[194]$_DFFE_PP_/D``  +452.6      14     10
``core_rst_n``  ``u_stats.flow_data[226]$_DFFE_PP_/D``  +453.8      14     10
``core_rst_n``  ``u_stats.flow_data[201]$_DFFE_PP_/D``  +454.2      14     10
``core_rst_n``  ``u_stats.flow_data[202]$_DFFE_PP_/D``  +454.3      14     10
==============  ======================================  ==========  =====  =======

The list holds 22135 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

===========================================  ===============================================  ==========  =====  =======
Startpoint                                   Endpoint                                         Slack (ps)  Depth  Buffers
===========================================  ===============================================  ==========  =====  =======
``u_scoreboard.ev0_data[43]$_DFF_P_``        ``u_formatter.storage[9][75]$_DFFE_PP_/SI``      +11.7       0      0
``u_ingress_a.entry_type[0][2]$_DFFE_PP_``   ``u_ingress_a.entry_type[1][2]$_DFFE_PP_/SI``    +12.2       0      0
``u_ingress_a.ack_core$_DFFE_PP_``           ``u_ingress_a.u_answer_sync.meta[1]$_DFF_P_/D``  +13.1       1      1
``u_ingress_b.entry_data[1][62]$_DFFE_PP_``  ``u_ingress_b.entry_data[2][127]$_DFFE_PP_/SI``  +13.5       0      0
``u_merge.op_ts[20]$_DFFE_PP_``              ``u_scoreboard.s1_ts[18]$_DFF_P_/SI``            +13.6       0      0
===========================================  ===============================================  ==========  =====  =======

The list holds 21642 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

====================================  ========================================  ==========  =====  =======
Startpoint                            Endpoint                                  Slack (ps)  Depth  Buffers
====================================  ========================================  ==========  =====  =======
``u_scoreboard.s2_seq[1]$_DFF_P_``    ``u_scoreboard.s3_entry[272]$_DFF_P_/D``  +67.7       30     3
``u_formatter.fmt_free[2]$_DFF_P_``   ``u_merge.mark_ok_a$_DFF_P_/D``           +67.7       25     9
``u_scoreboard.history1[0]$_DFF_P_``  ``u_scoreboard.s3_entry[106]$_DFF_P_/D``  +69.3       28     5
``u_scoreboard.s2_seq[1]$_DFF_P_``    ``u_scoreboard.s3_entry[283]$_DFF_P_/D``  +72.6       31     4
``u_scoreboard.history1[0]$_DFF_P_``  ``u_scoreboard.s3_entry[234]$_DFF_P_/D``  +72.9       28     5
====================================  ========================================  ==========  =====  =======

The list holds 22145 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

===========================================  ===============================================  ==========  =====  =======
Startpoint                                   Endpoint                                         Slack (ps)  Depth  Buffers
===========================================  ===============================================  ==========  =====  =======
``u_scoreboard.ev0_data[43]$_DFF_P_``        ``u_formatter.storage[9][75]$_DFFE_PP_/SI``      +11.7       0      0
``u_ingress_a.entry_type[0][2]$_DFFE_PP_``   ``u_ingress_a.entry_type[1][2]$_DFFE_PP_/SI``    +12.2       0      0
``u_ingress_b.entry_data[1][62]$_DFFE_PP_``  ``u_ingress_b.entry_data[2][127]$_DFFE_PP_/SI``  +13.5       0      0
``u_merge.op_ts[20]$_DFFE_PP_``              ``u_scoreboard.s1_ts[18]$_DFF_P_/SI``            +13.6       0      0
``u_formatter.storage[13][80]$_DFFE_PP_``    ``u_formatter.storage[9][19]$_DFFE_PP_/SI``      +13.7       0      0
===========================================  ===============================================  ==========  =====  =======

The list holds 22004 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

