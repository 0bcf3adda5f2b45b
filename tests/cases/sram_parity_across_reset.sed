# Compare each write with the reads two and four edges before it across a
# reset, as the wrapper did up to release 1.3
s/disable iff (rst) !(write_edge \&\& (read_history\[1\] || read_history\[3\]))/!(write_edge \&\& ($past(read_edge, 2) || $past(read_edge, 4)))/
