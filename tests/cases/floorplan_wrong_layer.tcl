# Settings with signals on M9

source flow/settings.tcl
set signal_layers {M1 M9}
