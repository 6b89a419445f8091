s/^  assign window_write = into_low || into_high || high_to_low;$/  assign window_write = into_low || into_high;/
