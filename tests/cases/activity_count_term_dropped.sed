s/assign count_enable\[n\] = core_rst_copy || (snap_request \&\& snap_clear) || inc\[n\];/assign count_enable[n] = core_rst_copy || (snap_request \&\& snap_clear);/
