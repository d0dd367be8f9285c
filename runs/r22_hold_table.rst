.. Written by scripts/hold_table.tcl (make grade-hold-table) from run R22's sign-off run of signoff/bream_ftc_1g.toml.

Worst hold into register file inputs and scan links (FF)
========================================================

Each row is the worst hold slack at the fast corner of one mode into one kind of endpoint, from
sign-off's slack list, with the launching register's cell. A launching register that is SLVT with
less than 25.0 ps fails.

Hold in func mode at FF
-----------------------

=============  ===============================================  ===============================================  ==========  ========================
Kind           Startpoint                                       Endpoint                                         Slack (ps)  Launching cell          
=============  ===============================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[97]$_DFF_P_/QN``           ``u_ingress_b.u_ram.u_macro_high/wdata_in[33]``  +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.fetch_bin[0]$_DFFE_PP_/QN``        ``u_ingress_a.u_ram.u_macro_high/raddr_in[0]``   +16.2       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[9]$_DFF_P_/QN``            ``u_ingress_a.u_ram.u_macro_low/wdata_in[9]``    +16.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[108]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[44]``  +17.1       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +17.4       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[475]$_DFFE_PP_/QN``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[308]$_DFFE_PP_/QN``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.read_gray[4]$_DFFE_PP_/QN``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_scoreboard.ev0_data[6]$_DFF_P_/QN``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.entry_data[2][113]$_DFFE_PP_/QN``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       SDFHx1_ASAP7_75t_R (RVT)
=============  ===============================================  ===============================================  ==========  ========================

Hold in shift mode at FF
------------------------

=============  ===============================================  ===============================================  ==========  ========================
Kind           Startpoint                                       Endpoint                                         Slack (ps)  Launching cell          
=============  ===============================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[97]$_DFF_P_/QN``           ``u_ingress_b.u_ram.u_macro_high/wdata_in[33]``  +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.fetch_bin[0]$_DFFE_PP_/QN``        ``u_ingress_a.u_ram.u_macro_high/raddr_in[0]``   +16.2       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[9]$_DFF_P_/QN``            ``u_ingress_a.u_ram.u_macro_low/wdata_in[9]``    +16.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[108]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[44]``  +17.1       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +17.4       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[475]$_DFFE_PP_/QN``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[308]$_DFFE_PP_/QN``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.read_gray[4]$_DFFE_PP_/QN``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_scoreboard.ev0_data[6]$_DFF_P_/QN``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.entry_data[2][113]$_DFFE_PP_/QN``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       SDFHx1_ASAP7_75t_R (RVT)
=============  ===============================================  ===============================================  ==========  ========================

Hold in capture mode at FF
--------------------------

=============  ===============================================  ===============================================  ==========  ========================
Kind           Startpoint                                       Endpoint                                         Slack (ps)  Launching cell          
=============  ===============================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[97]$_DFF_P_/QN``           ``u_ingress_b.u_ram.u_macro_high/wdata_in[33]``  +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.fetch_bin[0]$_DFFE_PP_/QN``        ``u_ingress_a.u_ram.u_macro_high/raddr_in[0]``   +16.2       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[9]$_DFF_P_/QN``            ``u_ingress_a.u_ram.u_macro_low/wdata_in[9]``    +16.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[108]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[44]``  +17.1       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``          ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +17.4       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[475]$_DFFE_PP_/QN``           ``u_stats.snapshot[187]$_DFFE_PP_/SI``           +12.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_stats.snapshot[308]$_DFFE_PP_/QN``           ``u_stats.snapshot[306]$_DFFE_PP_/SI``           +13.2       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.read_gray[4]$_DFFE_PP_/QN``        ``u_ingress_a.ram_type[7]$_DFFE_PP_/SI``         +13.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_scoreboard.ev0_data[6]$_DFF_P_/QN``          ``u_scoreboard.ev0_data[29]$_DFF_P_/SI``         +13.5       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.entry_data[2][113]$_DFFE_PP_/QN``  ``u_ingress_a.entry_data[3][113]$_DFFE_PP_/SI``  +13.5       SDFHx1_ASAP7_75t_R (RVT)
=============  ===============================================  ===============================================  ==========  ========================
