# Activity without the macros' read data
/\.u_macro\.rd_out\[/d
