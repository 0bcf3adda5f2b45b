# Testbench runs added by release 1.1, one plusargs string a line
