# Tracker entry @ENTRY@ keeps its link-down mark once the link is up, so the
# response of every remote snoop that takes the entry is dropped
s/link_lost\[index\] <= !link_up || (link_lost\[index\] && !written\[index\]);/link_lost[index] <= !link_up || ((index == @ENTRY@ ? 1'b1 : link_lost[index]) \&\& !written[index]);/
