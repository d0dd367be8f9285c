0,/^  segment clk_tap /s/^  segment clk_tap /  segment clk_core /
