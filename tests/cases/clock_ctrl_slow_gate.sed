/(INSTANCE u_clocking\\\.u_core_clock_ctrl\\\.u_gate\\\.u_icg)/,/(TIMINGCHECK/s/([0-9.]*::[0-9.]*)/(1200.000::1200.000)/g
