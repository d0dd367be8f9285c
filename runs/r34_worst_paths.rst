.. Written by scripts/worst_paths.tcl (make lp-worst-paths) from sign-off's timing reports of run R34 (build/signoff/bream_ftc_lp).

Worst timing paths of the clock-gated release (R34)
===================================================

Each table lists the 5 worst endpoints of a mode over every path group, one path to each, with the slack of sign-off's list (sta.tsv) and the cells of sign-off's report. Depth counts the cells between the launching pin and the endpoint pin. Buffers counts how many of those are buffers, inverters or hold buffers (BUF, INV, CKINV and HB cells).

Setup in func mode at SS
------------------------

==========================================  ================================  ==========  =====  =======
Startpoint                                  Endpoint                          Slack (ps)  Depth  Buffers
==========================================  ================================  ==========  =====  =======
``u_stats.inc[14]$_DFF_P_``                 ``u_stats.count[479]$_DFF_P_/D``  +88.5       33     4
``u_stats.inc[14]$_DFF_P_``                 ``u_stats.count[478]$_DFF_P_/D``  +89.2       32     3
``u_ingress_b.entry_data[0][1]$_DFFE_PP_``  ``u_merge.a_first$_DFF_P_/D``     +94.8       34     6
``u_formatter.fmt_free[3]$_DFF_P_``         ``u_merge.mark_ok_a$_DFF_P_/D``   +95.7       25     4
``u_stats.inc[10]$_DFF_P_``                 ``u_stats.count[351]$_DFF_P_/D``  +97.3       34     3
==========================================  ================================  ==========  =====  =======

The list holds 22197 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_cfg 5, clk_core 5, clk_tap 5).

Hold in func mode at FF
-----------------------

======================================  ==============================================  ==========  =====  =======
Startpoint                              Endpoint                                        Slack (ps)  Depth  Buffers
======================================  ==============================================  ==========  =====  =======
``u_ingress_a.fetch_bin[5]$_DFFE_PP_``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``  +14.9       2      2
``u_ingress_a.in_data[30]$_DFF_P_``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``          +15.9       0      0
``u_ingress_b.in_data[40]$_DFF_P_``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``          +16.1       0      0
``u_ingress_a.in_data[111]$_DFF_P_``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``         +16.3       0      0
``u_ingress_b.write_bin[2]$_DFFE_PP_``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``  +16.8       1      1
======================================  ==============================================  ==========  =====  =======

The list holds 22138 hold endpoints. hold.rpt holds 15 paths by group (clk_cfg 5, clk_core 5, clk_tap 5).

Setup in shift mode at SS
-------------------------

==============  ======================================  ==========  =====  =======
Startpoint      Endpoint                                Slack (ps)  Depth  Buffers
==============  ======================================  ==========  =====  =======
``core_rst_n``  ``u_stats.fr_conn[1]$_DFFE_PP_/D``      +328.9      16     12
``core_rst_n``  ``u_stats.fr_conn[5]$_DFFE_PP_/D``      +334.3      16     12
``core_rst_n``  ``u_stats.fr_conn[4]$_DFFE_PP_/D``      +351.0      16     12
``core_rst_n``  ``u_stats.fr_conn[0]$_DFFE_PP_/D``      +358.1      15     11
``core_rst_n``  ``u_stats.flow_data[123]$_DFFE_PP_/D``  +358.3      15     12
==============  ======================================  ==========  =====  =======

The list holds 22200 setup endpoints. setup.rpt holds 10 paths by group (path delay 5, scan_clk 5).

Hold in shift mode at FF
------------------------

======================================  ==============================================  ==========  =====  =======
Startpoint                              Endpoint                                        Slack (ps)  Depth  Buffers
======================================  ==============================================  ==========  =====  =======
``u_ingress_a.fetch_bin[5]$_DFFE_PP_``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``  +14.9       2      2
``u_ingress_a.in_data[30]$_DFF_P_``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``          +15.9       0      0
``u_ingress_b.in_data[40]$_DFF_P_``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``          +16.1       0      0
``u_ingress_a.in_data[111]$_DFF_P_``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``         +16.3       0      0
``u_ingress_b.write_bin[2]$_DFFE_PP_``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``  +16.8       1      1
======================================  ==============================================  ==========  =====  =======

The list holds 21704 hold endpoints. hold.rpt holds 5 paths by group (scan_clk 5).

Setup in capture mode at SS
---------------------------

==========================================  ================================  ==========  =====  =======
Startpoint                                  Endpoint                          Slack (ps)  Depth  Buffers
==========================================  ================================  ==========  =====  =======
``u_stats.inc[14]$_DFF_P_``                 ``u_stats.count[479]$_DFF_P_/D``  +88.5       33     4
``u_stats.inc[14]$_DFF_P_``                 ``u_stats.count[478]$_DFF_P_/D``  +89.2       32     3
``u_ingress_b.entry_data[0][1]$_DFFE_PP_``  ``u_merge.a_first$_DFF_P_/D``     +94.8       34     6
``u_formatter.fmt_free[3]$_DFF_P_``         ``u_merge.mark_ok_a$_DFF_P_/D``   +95.7       25     4
``u_stats.inc[10]$_DFF_P_``                 ``u_stats.count[351]$_DFF_P_/D``  +97.3       34     3
==========================================  ================================  ==========  =====  =======

The list holds 22210 setup endpoints. setup.rpt holds 20 paths by group (path delay 5, clk_core 5, clk_tap 5, scan_clk 5).

Hold in capture mode at FF
--------------------------

======================================  ==============================================  ==========  =====  =======
Startpoint                              Endpoint                                        Slack (ps)  Depth  Buffers
======================================  ==============================================  ==========  =====  =======
``u_ingress_a.fetch_bin[5]$_DFFE_PP_``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``  +14.9       2      2
``u_ingress_a.in_data[30]$_DFF_P_``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``          +15.9       0      0
``u_ingress_b.in_data[40]$_DFF_P_``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``          +16.1       0      0
``u_ingress_a.in_data[111]$_DFF_P_``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``         +16.3       0      0
``u_ingress_b.write_bin[2]$_DFFE_PP_``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``  +16.8       1      1
======================================  ==============================================  ==========  =====  =======

The list holds 22067 hold endpoints. hold.rpt holds 15 paths by group (clk_core 5, clk_tap 5, scan_clk 5).

