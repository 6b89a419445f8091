s/^            settle_count <= '0;$/            settle_count <= 3'd1;/
