# Let cluster 1 acknowledge the INV of line a before the two victims are counted
/if (invs_waiting_for(a) != 2)/i\
    release_acks(1, -1);\
    cycles(8);
