s/assign count_enable\[n\] = core_rst_copy ||/assign count_enable[n] = 1'b1 ||/
