s/(INSTANCE u_clocking\\\.u_core_clock_mux\\\.u_mux)/(INSTANCE u_clocking\\.u_core_clock_mux\\.u_mux_renamed)/
