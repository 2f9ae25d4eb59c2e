s/^module rmp_lane_queue (/module rmp_lane_queue_mutant (/
s/assign take_write = write_if_pop\[i\] | write_if_hold\[i\];/assign take_write = (i == 0 ? 1'b0 : write_if_pop[i]) | write_if_hold[i];/
