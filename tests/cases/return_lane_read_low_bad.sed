s/^module rmp_return_lane #(/module rmp_return_lane_mutant #(/
s/^  assign read_low = free_valid & ~free_slot\[0\];$/  assign read_low = ~(free_valid \& ~free_slot[0]);/
