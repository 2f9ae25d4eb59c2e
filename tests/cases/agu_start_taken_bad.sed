s/^module rmp_agu #(/module rmp_agu_mutant #(/
s/assign taken = group_valid & ({group_context, group_number} == candidate_slot\[i\]);/assign taken = group_valid \& (i == 2 ? 1'b0 : {group_context, group_number} == candidate_slot[i]);/
