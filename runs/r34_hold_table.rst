.. Written by scripts/hold_table.tcl (make lp-hold-table) from run R34's sign-off run of signoff/bream_ftc_lp.toml.

Worst hold into register file inputs and scan links (FF)
========================================================

Each row is the worst hold slack at the fast corner of one mode into one kind of endpoint, from
sign-off's slack list, with the launching register's cell. A launching register that is SLVT with
less than 25.0 ps fails.

Hold in func mode at FF
-----------------------

=============  =========================================  ===============================================  ==========  ========================
Kind           Startpoint                                 Endpoint                                         Slack (ps)  Launching cell          
=============  =========================================  ===============================================  ==========  ========================
register file  ``u_ingress_a.fetch_bin[5]$_DFFE_PP_/QN``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``   +14.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.write_bin[2]$_DFFE_PP_/QN``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``   +16.8       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[64]$_DFF_P_/QN``     ``u_ingress_a.u_ram.u_macro_high/wdata_in[0]``   +18.0       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[79]$_DFF_P_/QN``     ``u_ingress_b.u_ram.u_macro_high/wdata_in[15]``  +18.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[121]$_DFF_P_/QN``    ``u_ingress_a.u_ram.u_macro_high/wdata_in[57]``  +19.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[30]$_DFF_P_/QN``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``           +15.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.1       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[111]$_DFF_P_/QN``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``          +16.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[49]$_DFF_P_/QN``     ``u_ingress_a.in_data[104]$_DFF_P_/SI``          +16.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``    ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =========================================  ===============================================  ==========  ========================

Hold in shift mode at FF
------------------------

=============  =========================================  ===============================================  ==========  ========================
Kind           Startpoint                                 Endpoint                                         Slack (ps)  Launching cell          
=============  =========================================  ===============================================  ==========  ========================
register file  ``u_ingress_a.fetch_bin[5]$_DFFE_PP_/QN``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``   +14.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.write_bin[2]$_DFFE_PP_/QN``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``   +16.8       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[64]$_DFF_P_/QN``     ``u_ingress_a.u_ram.u_macro_high/wdata_in[0]``   +18.0       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[79]$_DFF_P_/QN``     ``u_ingress_b.u_ram.u_macro_high/wdata_in[15]``  +18.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[121]$_DFF_P_/QN``    ``u_ingress_a.u_ram.u_macro_high/wdata_in[57]``  +19.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[30]$_DFF_P_/QN``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``           +15.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.1       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[111]$_DFF_P_/QN``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``          +16.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[49]$_DFF_P_/QN``     ``u_ingress_a.in_data[104]$_DFF_P_/SI``          +16.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``    ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =========================================  ===============================================  ==========  ========================

Hold in capture mode at FF
--------------------------

=============  =========================================  ===============================================  ==========  ========================
Kind           Startpoint                                 Endpoint                                         Slack (ps)  Launching cell          
=============  =========================================  ===============================================  ==========  ========================
register file  ``u_ingress_a.fetch_bin[5]$_DFFE_PP_/QN``  ``u_ingress_a.u_ram.u_macro_high/raddr_in[5]``   +14.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.write_bin[2]$_DFFE_PP_/QN``  ``u_ingress_b.u_ram.u_macro_high/waddr_in[2]``   +16.8       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[64]$_DFF_P_/QN``     ``u_ingress_a.u_ram.u_macro_high/wdata_in[0]``   +18.0       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[79]$_DFF_P_/QN``     ``u_ingress_b.u_ram.u_macro_high/wdata_in[15]``  +18.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[121]$_DFF_P_/QN``    ``u_ingress_a.u_ram.u_macro_high/wdata_in[57]``  +19.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[30]$_DFF_P_/QN``     ``u_ingress_a.in_data[47]$_DFF_P_/SI``           +15.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``     ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.1       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[111]$_DFF_P_/QN``    ``u_ingress_a.in_data[103]$_DFF_P_/SI``          +16.3       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_a.in_data[49]$_DFF_P_/QN``     ``u_ingress_a.in_data[104]$_DFF_P_/SI``          +16.9       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``    ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =========================================  ===============================================  ==========  ========================
