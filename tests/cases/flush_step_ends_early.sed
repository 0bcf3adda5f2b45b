# End the walker's step when the first flush operation of a set takes effect
s/assign walker_done = done\[SOURCE_WALKER\] && (stage_operation\[6\].kind == OP_SCRUB ||/assign walker_done = done[SOURCE_WALKER] \&\& (1'b1 ||/
