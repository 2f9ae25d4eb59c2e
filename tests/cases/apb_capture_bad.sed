s/^module rmp_apb (/module rmp_apb_mutant (/
s/^      read_data <= access_done ? response_data : '0;$/      read_data <= access_done ? read_data : '0;/
