# Leave cluster victims out of the tracker's line match
s/if (issue_match_live\[index\] && entry\[index\]\.line == compare_line) begin/if (issue_match_live[index] \&\& entry[index].line == compare_line \&\& entry[index].kind != TRACK_CLUSTER_VICTIM) begin/
