# Acknowledge the INV of line v at once, so the RD_U of v need not wait for the misses
/task automatic waiting_read_unique/,/endtask/s/set_acks(1, ACK_HELD, ACK_HELD);/set_acks(1, 0, 0);/
