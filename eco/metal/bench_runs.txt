# Testbench runs added by the release 1.3 metal ECO, one plusargs string a line
