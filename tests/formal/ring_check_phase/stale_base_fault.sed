s/^module rds_ring_check$/module rds_ring_check_phase/
s/^            chosen_base <= request;$/            if (chosen_base == '0) chosen_base <= request;/
s/^          chosen_base <= '0;$/          chosen_base <= chosen_base;/
