s/^        queue\[i\] <= '0;$/        queue[i] <= 64'h8000;/
