# Testbench runs added by release 1.1, one plusargs string a line
+test=damaged_cluster
+test=damaged_global
+test=damaged_reset_clk
+test=damaged_reset_fclk
