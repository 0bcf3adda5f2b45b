# Repair options of the router for the ECO

# Keep cells in place and logic as it is, because the router's repair otherwise
# moves cells along late paths and rebuilds cones of logic, which the frozen
# placement and logic of the closed layout rule out.
set repair_tool_options [list -skip_cell_moves -skip_remap]
