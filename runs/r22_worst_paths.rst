.. Written by scripts/worst_paths.tcl (make grade-worst-paths) from sign-off's timing reports of run R22's make signoff (build/signoff/bream_ftc_1g).

Worst timing paths of release 1.2, the 1.0 GHz grade (R22)
==========================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

==============================  ================================  ==========  =====  =======
Startpoint                      Endpoint                          Slack (ps)  Depth  Buffers
==============================  ================================  ==========  =====  =======
``u_stats.count[352]$_DFF_P_``  ``u_stats.count[383]$_DFF_P_/D``  +36.6       28     2
``u_stats.count[0]$_DFF_P_``    ``u_stats.count[31]$_DFF_P_/D``   +37.4       29     3
``u_stats.inc[8]$_DFF_P_``      ``u_stats.count[287]$_DFF_P_/D``  +38.8       29     4
``u_stats.count[33]$_DFF_P_``   ``u_stats.count[63]$_DFF_P_/D``   +38.9       31     6
``u_stats.count[160]$_DFF_P_``  ``u_stats.count[191]$_DFF_P_/D``  +39.4       29     4
==============================  ================================  ==========  =====  =======

The list holds 22134 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_stats.snapshot[475]$_DFFE_PP_``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       0      0
``u_stats.snapshot[308]$_DFFE_PP_``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       0      0
``u_ingress_a.read_gray[4]$_DFFE_PP_``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       0      0
``u_scoreboard.ev0_data[6]$_DFF_P_``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       0      0
``u_ingress_a.entry_data[2][113]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       0      0
============================================  ===============================================  ==========  =====  =======

The list holds 22073 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ======================================  ==========  =====  =======
Startpoint      Endpoint                                Slack (ps)  Depth  Buffers
==============  ======================================  ==========  =====  =======
``core_rst_n``  ``u_stats.flow_data[74]$_DFFE_PP_/D``   +174.6      12     9
``core_rst_n``  ``u_stats.flow_data[233]$_DFFE_PP_/D``  +174.7      12     9
``core_rst_n``  ``u_stats.flow_data[202]$_DFFE_PP_/D``  +174.7      12     9
``core_rst_n``  ``u_stats.flow_data[229]$_DFFE_PP_/D``  +175.5      12     9
``core_rst_n``  ``u_stats.flow_data[228]$_DFFE_PP_/D``  +175.9      12     9
==============  ======================================  ==========  =====  =======

The list holds 22135 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_stats.snapshot[475]$_DFFE_PP_``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       0      0
``u_stats.snapshot[308]$_DFFE_PP_``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       0      0
``u_ingress_a.read_gray[4]$_DFFE_PP_``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       0      0
``u_scoreboard.ev0_data[6]$_DFF_P_``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       0      0
``u_ingress_a.entry_data[2][113]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       0      0
============================================  ===============================================  ==========  =====  =======

The list holds 21642 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

==============================  ================================  ==========  =====  =======
Startpoint                      Endpoint                          Slack (ps)  Depth  Buffers
==============================  ================================  ==========  =====  =======
``u_stats.count[352]$_DFF_P_``  ``u_stats.count[383]$_DFF_P_/D``  +36.6       28     2
``u_stats.count[0]$_DFF_P_``    ``u_stats.count[31]$_DFF_P_/D``   +37.4       29     3
``u_stats.inc[8]$_DFF_P_``      ``u_stats.count[287]$_DFF_P_/D``  +38.8       29     4
``u_stats.count[33]$_DFF_P_``   ``u_stats.count[63]$_DFF_P_/D``   +38.9       31     6
``u_stats.count[160]$_DFF_P_``  ``u_stats.count[191]$_DFF_P_/D``  +39.4       29     4
==============================  ================================  ==========  =====  =======

The list holds 22145 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

============================================  ===============================================  ==========  =====  =======
Startpoint                                    Endpoint                                         Slack (ps)  Depth  Buffers
============================================  ===============================================  ==========  =====  =======
``u_stats.snapshot[475]$_DFFE_PP_``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       0      0
``u_stats.snapshot[308]$_DFFE_PP_``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       0      0
``u_ingress_a.read_gray[4]$_DFFE_PP_``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       0      0
``u_scoreboard.ev0_data[6]$_DFF_P_``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       0      0
``u_ingress_a.entry_data[2][113]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       0      0
============================================  ===============================================  ==========  =====  =======

The list holds 22004 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

