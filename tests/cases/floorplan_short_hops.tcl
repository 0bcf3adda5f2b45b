# Settings with a longest scan hop shorter than any placement gives

source flow/settings.tcl
set scan_hop_max 5.0
