s/^module rds_ring_check$/module rds_ring_check_phase/
s/^          chosen_base <= '0;$/          if ({1'b0, phase[1:0]} != P_SIZE) chosen_base <= '0;/
