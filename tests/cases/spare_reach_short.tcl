# Spare plan that asks for islands within 10 um of every cell
source flow/spare/settings.tcl
set spare_reach_max 10.0
