# Activity without the clock gates' outputs
/\.u_cell\.GCLK /d
