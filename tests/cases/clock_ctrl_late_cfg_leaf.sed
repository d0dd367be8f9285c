/(INSTANCE clkbuf_0_u_clocking_u_cfg_clock_mux_clk_out)/,/IOPATH/s/(IOPATH A Y ([0-9.:]*) ([0-9.:]*)/(IOPATH A Y (400.000::400.000) (400.000::400.000)/
