# Space the walker's flush steps by sixteen cycles in place of eight
s/logic \[2:0\]  flush_spacing;/logic [3:0]  flush_spacing;/
s/flush_spacing <= 3'd7;/flush_spacing <= 4'd15;/
s/flush_spacing - 3'd1;/flush_spacing - 4'd1;/
