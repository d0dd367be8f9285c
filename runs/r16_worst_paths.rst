.. Written by scripts/worst_paths.tcl (make grade-worst-paths) from sign-off's timing reports of run R16 (signoff run signoff/bream_ftc_1g.toml --only timing).

Worst timing paths of the 1.0 GHz grade, first layout (R16)
===========================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

==========================================  ==========================================  ==========  =====  =======
Startpoint                                  Endpoint                                    Slack (ps)  Depth  Buffers
==========================================  ==========================================  ==========  =====  =======
``u_scoreboard.s2_end[6]$_DFF_P_``          ``u_scoreboard.s3_data_code[0]$_DFF_P_/D``  +35.3       18     2
``u_stats.count[481]$_DFF_P_``              ``u_stats.count[511]$_DFF_P_/D``            +40.4       27     3
``u_stats.inc[11]$_DFF_P_``                 ``u_stats.count[383]$_DFF_P_/D``            +42.2       28     2
``u_scoreboard.s2_end[6]$_DFF_P_``          ``u_scoreboard.s3_data_code[1]$_DFF_P_/D``  +47.3       18     3
``u_scoreboard.s3_rtt_sample[32]$_DFF_P_``  ``u_scoreboard.ev0_data[110]$_DFF_P_/D``    +47.6       19     3
==========================================  ==========================================  ==========  =====  =======

The list holds 22134 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

============================================  ===================================================  ==========  =====  =======
Startpoint                                    Endpoint                                             Slack (ps)  Depth  Buffers
============================================  ===================================================  ==========  =====  =======
``u_ingress_b.in_data[123]$_DFF_P_``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[59]``      +12.3       1      1
``u_stats.inc[1]$_DFF_P_``                    ``u_stats.count[0]$_DFF_P_/SI``                      +13.1       0      0
``u_ingress_a.entry_data[3][118]$_DFFE_PP_``  ``u_ingress_a.entry_data[2][108]$_DFFE_PP_/SI``      +13.2       0      0
``u_merge.op_flow[4]$_DFFE_PP_``              ``u_scoreboard.g_ram[1].u_ram.u_macro/raddr_in[4]``  +13.4       1      1
``u_ingress_b.entry_data[1][91]$_DFFE_PP_``   ``u_ingress_a.entry_data[3][2]$_DFFE_PP_/SI``        +13.9       0      0
============================================  ===================================================  ==========  =====  =======

The list holds 22073 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ========================================  ==========  =====  =======
Startpoint      Endpoint                                  Slack (ps)  Depth  Buffers
==============  ========================================  ==========  =====  =======
``core_rst_n``  ``u_ingress_a.ram_type[7]$_DFFE_PP_/D``   +206.6      12     8
``core_rst_n``  ``u_ingress_a.ram_type[1]$_DFFE_PP_/D``   +208.1      12     9
``core_rst_n``  ``u_ingress_a.ram_type[12]$_DFFE_PP_/D``  +211.4      11     8
``core_rst_n``  ``u_ingress_a.ram_type[0]$_DFFE_PP_/D``   +212.0      11     8
``core_rst_n``  ``u_ingress_a.ram_type[8]$_DFFE_PP_/D``   +212.4      11     8
==============  ========================================  ==========  =====  =======

The list holds 22135 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

============================================  ===================================================  ==========  =====  =======
Startpoint                                    Endpoint                                             Slack (ps)  Depth  Buffers
============================================  ===================================================  ==========  =====  =======
``u_ingress_b.in_data[123]$_DFF_P_``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[59]``      +12.3       1      1
``u_stats.inc[1]$_DFF_P_``                    ``u_stats.count[0]$_DFF_P_/SI``                      +13.1       0      0
``u_ingress_a.entry_data[3][118]$_DFFE_PP_``  ``u_ingress_a.entry_data[2][108]$_DFFE_PP_/SI``      +13.2       0      0
``u_merge.op_flow[4]$_DFFE_PP_``              ``u_scoreboard.g_ram[1].u_ram.u_macro/raddr_in[4]``  +13.4       1      1
``u_ingress_b.entry_data[1][91]$_DFFE_PP_``   ``u_ingress_a.entry_data[3][2]$_DFFE_PP_/SI``        +13.9       0      0
============================================  ===================================================  ==========  =====  =======

The list holds 21642 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

==========================================  ==========================================  ==========  =====  =======
Startpoint                                  Endpoint                                    Slack (ps)  Depth  Buffers
==========================================  ==========================================  ==========  =====  =======
``u_scoreboard.s2_end[6]$_DFF_P_``          ``u_scoreboard.s3_data_code[0]$_DFF_P_/D``  +35.3       18     2
``u_stats.count[481]$_DFF_P_``              ``u_stats.count[511]$_DFF_P_/D``            +40.4       27     3
``u_stats.inc[11]$_DFF_P_``                 ``u_stats.count[383]$_DFF_P_/D``            +42.2       28     2
``u_scoreboard.s2_end[6]$_DFF_P_``          ``u_scoreboard.s3_data_code[1]$_DFF_P_/D``  +47.3       18     3
``u_scoreboard.s3_rtt_sample[32]$_DFF_P_``  ``u_scoreboard.ev0_data[110]$_DFF_P_/D``    +47.6       19     3
==========================================  ==========================================  ==========  =====  =======

The list holds 22145 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

============================================  ===================================================  ==========  =====  =======
Startpoint                                    Endpoint                                             Slack (ps)  Depth  Buffers
============================================  ===================================================  ==========  =====  =======
``u_ingress_b.in_data[123]$_DFF_P_``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[59]``      +12.3       1      1
``u_stats.inc[1]$_DFF_P_``                    ``u_stats.count[0]$_DFF_P_/SI``                      +13.1       0      0
``u_ingress_a.entry_data[3][118]$_DFFE_PP_``  ``u_ingress_a.entry_data[2][108]$_DFFE_PP_/SI``      +13.2       0      0
``u_merge.op_flow[4]$_DFFE_PP_``              ``u_scoreboard.g_ram[1].u_ram.u_macro/raddr_in[4]``  +13.4       1      1
``u_ingress_b.entry_data[1][91]$_DFFE_PP_``   ``u_ingress_a.entry_data[3][2]$_DFFE_PP_/SI``        +13.9       0      0
============================================  ===================================================  ==========  =====  =======

The list holds 22004 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

