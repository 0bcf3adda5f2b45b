# Start the walker's next flush step in the cycle in which its last operation
# takes effect, on the next set, with no spacing counter
s/assign start_flush = init_done \&\& !request_valid \&\&/assign start_flush = init_done \&\& (!request_valid || flush_done) \&\&/
s/flush_spacing <= 3'd7;/flush_spacing <= 3'd0;/
s/request_set <= start_flush ? flush_set : scrub_set;/request_set <= start_flush ? (flush_done ? request_set + 11'd1 : flush_set) : scrub_set;/
