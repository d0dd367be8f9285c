/u_cg_snapshot (/,/);/s/\.test_enable (scan_en)/.test_enable (1'b0)/
