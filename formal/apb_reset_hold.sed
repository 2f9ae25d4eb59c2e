s/^module rmp_apb (/module rmp_apb_mutant (/
/^      error <= 1'b0;$/{n;s/^      read_data <= '0;$/      read_data <= read_data;/;}
