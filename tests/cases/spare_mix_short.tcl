# Spare plan with one NAND2 more an island than the layout holds
source flow/spare/settings.tcl
dict set spare_mixes unit NAND2x1_ASAP7_75t_L 5
