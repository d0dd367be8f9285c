.. Written by scripts/hold_table.tcl (make lp-hold-table) from run R38's sign-off run of signoff/bream_ftc_lp.toml.

Worst hold into register file inputs and scan links (FF)
========================================================

Each row is the worst hold slack at the fast corner of one mode into one kind of endpoint, from
sign-off's slack list, with the launching register's cell. A launching register that is SLVT with
less than 25.0 ps fails.

Hold in func mode at FF
-----------------------

=============  =======================================  ===============================================  ==========  ========================
Kind           Startpoint                               Endpoint                                         Slack (ps)  Launching cell          
=============  =======================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[7]$_DFF_P_/QN``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``    +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[37]$_DFF_P_/QN``   ``u_ingress_b.u_ram.u_macro_low/wdata_in[37]``   +18.4       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[66]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_high/wdata_in[2]``   +20.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``  ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +21.5       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[22]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_low/wdata_in[22]``   +21.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[59]$_DFF_P_/QN``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``           +16.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +16.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[20]$_DFF_P_/QN``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[18]$_DFF_P_/QN``   ``u_ingress_b.in_data[89]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =======================================  ===============================================  ==========  ========================

Hold in shift mode at FF
------------------------

=============  =======================================  ===============================================  ==========  ========================
Kind           Startpoint                               Endpoint                                         Slack (ps)  Launching cell          
=============  =======================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[7]$_DFF_P_/QN``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``    +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[37]$_DFF_P_/QN``   ``u_ingress_b.u_ram.u_macro_low/wdata_in[37]``   +18.4       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[66]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_high/wdata_in[2]``   +20.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``  ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +21.5       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[22]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_low/wdata_in[22]``   +21.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[59]$_DFF_P_/QN``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``           +16.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +16.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[20]$_DFF_P_/QN``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[18]$_DFF_P_/QN``   ``u_ingress_b.in_data[89]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =======================================  ===============================================  ==========  ========================

Hold in capture mode at FF
--------------------------

=============  =======================================  ===============================================  ==========  ========================
Kind           Startpoint                               Endpoint                                         Slack (ps)  Launching cell          
=============  =======================================  ===============================================  ==========  ========================
register file  ``u_ingress_b.in_data[7]$_DFF_P_/QN``    ``u_ingress_b.u_ram.u_macro_low/wdata_in[7]``    +15.6       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[37]$_DFF_P_/QN``   ``u_ingress_b.u_ram.u_macro_low/wdata_in[37]``   +18.4       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[66]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_high/wdata_in[2]``   +20.9       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_b.in_data[107]$_DFF_P_/QN``  ``u_ingress_b.u_ram.u_macro_high/wdata_in[43]``  +21.5       SDFHx1_ASAP7_75t_R (RVT)
register file  ``u_ingress_a.in_data[22]$_DFF_P_/QN``   ``u_ingress_a.u_ram.u_macro_low/wdata_in[22]``   +21.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[59]$_DFF_P_/QN``   ``u_ingress_b.in_data[91]$_DFF_P_/SI``           +16.6       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[40]$_DFF_P_/QN``   ``u_ingress_b.in_data[39]$_DFF_P_/SI``           +16.7       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[108]$_DFF_P_/QN``  ``u_ingress_b.in_data[86]$_DFF_P_/SI``           +16.8       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[20]$_DFF_P_/QN``   ``u_ingress_b.in_data[17]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
scan link      ``u_ingress_b.in_data[18]$_DFF_P_/QN``   ``u_ingress_b.in_data[89]$_DFF_P_/SI``           +17.0       SDFHx1_ASAP7_75t_R (RVT)
=============  =======================================  ===============================================  ==========  ========================
