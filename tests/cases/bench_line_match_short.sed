# The line match leaves out the last two tracker entries, so a request of a
# line whose RD_U holds the last entry that a request may take does not wait
s/if (issue_match_live\[index\] \&\& entry\[index\].line == compare_line) begin/if (index < ENTRIES - 2 \&\& issue_match_live[index] \&\& entry[index].line == compare_line) begin/
