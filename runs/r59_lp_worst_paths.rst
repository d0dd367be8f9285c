.. Written by scripts/worst_paths.tcl (make lp-worst-paths) from sign-off's timing reports of run R59 (build/signoff/bream_ftc_lp).

Worst timing paths of the clock-gated release (R59)
===================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

======================================  ========================================  ==========  =====  =======
Startpoint                              Endpoint                                  Slack (ps)  Depth  Buffers
======================================  ========================================  ==========  =====  =======
``u_stats.inc[6]$_DFF_P_``              ``u_stats.count[222]$_DFF_P_/D``          +74.9       35     4
``u_stats.inc[1]$_DFF_P_``              ``u_stats.count[63]$_DFF_P_/D``           +75.7       34     4
``u_stats.inc[6]$_DFF_P_``              ``u_stats.count[223]$_DFF_P_/D``          +76.4       36     5
``u_scoreboard.history1[417]$_DFF_P_``  ``u_scoreboard.s3_entry[227]$_DFF_P_/D``  +77.2       29     2
``u_scoreboard.history1[417]$_DFF_P_``  ``u_scoreboard.s3_entry[228]$_DFF_P_/D``  +78.0       29     2
======================================  ========================================  ==========  =====  =======

The list holds 22197 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_ingress_a.in_data[7]$_DFF_P_``           ``u_ingress_a.u_ram.u_macro_low/wdata_in[7]``   +15.6       1      1
``u_ingress_a.in_data[77]$_DFF_P_``          ``u_ingress_a.in_data[85]$_DFF_P_/SI``          +16.6       0      0
``u_ingress_a.entry_data[3][21]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][18]$_DFFE_PP_/SI``  +17.3       0      0
``u_ingress_b.type_mem[49][8]$_DFFE_PP_``    ``u_ingress_b.type_mem[36][4]$_DFFE_PP_/SI``    +17.8       0      0
``u_ingress_a.type_mem[38][14]$_DFFE_PP_``   ``u_ingress_a.type_mem[50][7]$_DFFE_PP_/SI``    +17.8       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 22138 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ==================================  ==========  =====  =======
Startpoint      Endpoint                            Slack (ps)  Depth  Buffers
==============  ==================================  ==========  =====  =======
``core_rst_n``  ``u_stats.fr_conn[3]$_DFFE_PP_/D``  +262.2      16     12
``core_rst_n``  ``u_stats.fr_conn[5]$_DFFE_PP_/D``  +264.0      16     12
``core_rst_n``  ``u_stats.fr_conn[2]$_DFFE_PP_/D``  +265.3      15     11
``core_rst_n``  ``u_stats.fr_conn[1]$_DFFE_PP_/D``  +289.4      15     11
``core_rst_n``  ``u_stats.fr_conn[4]$_DFFE_PP_/D``  +290.8      15     11
==============  ==================================  ==========  =====  =======

The list holds 22200 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_ingress_a.in_data[7]$_DFF_P_``           ``u_ingress_a.u_ram.u_macro_low/wdata_in[7]``   +15.6       1      1
``u_ingress_a.in_data[77]$_DFF_P_``          ``u_ingress_a.in_data[85]$_DFF_P_/SI``          +16.6       0      0
``u_ingress_a.entry_data[3][21]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][18]$_DFFE_PP_/SI``  +17.3       0      0
``u_ingress_b.type_mem[49][8]$_DFFE_PP_``    ``u_ingress_b.type_mem[36][4]$_DFFE_PP_/SI``    +17.8       0      0
``u_ingress_a.type_mem[38][14]$_DFFE_PP_``   ``u_ingress_a.type_mem[50][7]$_DFFE_PP_/SI``    +17.8       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 21704 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

======================================  ========================================  ==========  =====  =======
Startpoint                              Endpoint                                  Slack (ps)  Depth  Buffers
======================================  ========================================  ==========  =====  =======
``u_stats.inc[6]$_DFF_P_``              ``u_stats.count[222]$_DFF_P_/D``          +74.9       35     4
``u_stats.inc[1]$_DFF_P_``              ``u_stats.count[63]$_DFF_P_/D``           +75.7       34     4
``u_stats.inc[6]$_DFF_P_``              ``u_stats.count[223]$_DFF_P_/D``          +76.4       36     5
``u_scoreboard.history1[417]$_DFF_P_``  ``u_scoreboard.s3_entry[227]$_DFF_P_/D``  +77.2       29     2
``u_scoreboard.history1[417]$_DFF_P_``  ``u_scoreboard.s3_entry[228]$_DFF_P_/D``  +78.0       29     2
======================================  ========================================  ==========  =====  =======

The list holds 22210 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

===========================================  ==============================================  ==========  =====  =======
Startpoint                                   Endpoint                                        Slack (ps)  Depth  Buffers
===========================================  ==============================================  ==========  =====  =======
``u_ingress_a.in_data[7]$_DFF_P_``           ``u_ingress_a.u_ram.u_macro_low/wdata_in[7]``   +15.6       1      1
``u_ingress_a.in_data[77]$_DFF_P_``          ``u_ingress_a.in_data[85]$_DFF_P_/SI``          +16.6       0      0
``u_ingress_a.entry_data[3][21]$_DFFE_PP_``  ``u_ingress_a.entry_data[3][18]$_DFFE_PP_/SI``  +17.3       0      0
``u_ingress_b.type_mem[49][8]$_DFFE_PP_``    ``u_ingress_b.type_mem[36][4]$_DFFE_PP_/SI``    +17.8       0      0
``u_ingress_a.type_mem[38][14]$_DFFE_PP_``   ``u_ingress_a.type_mem[50][7]$_DFFE_PP_/SI``    +17.8       0      0
===========================================  ==============================================  ==========  =====  =======

The list holds 22067 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

