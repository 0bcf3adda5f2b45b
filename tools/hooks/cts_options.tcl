# Clock tree options of the router

# Bound skew at 30 ps, because the router's tree builder otherwise spends skew
# on timing and the port registers drift apart.
set cts_tool_options [list -max_skew 30]
