# STATUS reads one live tracker entry less whenever 16 or more are live, so
# the count is right at rest and wrong when the tracker is nearly full
s/STATUS:      read_data = {19'd0, tracker_live, 6'd0, flush_busy, init_done};/STATUS:      read_data = {19'd0, tracker_live >= 5'd16 ? tracker_live - 5'd1 : tracker_live, 6'd0, flush_busy, init_done};/
