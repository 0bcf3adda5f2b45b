# Testbench runs added by the release 1.3 metal ECO, one plusargs string a line
#
# None: the sign-off command takes at most twelve runs, so the lock cases
# extend way_disable, reset_clk and reset_fclk.
