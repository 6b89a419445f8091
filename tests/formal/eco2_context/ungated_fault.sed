s/^        if (abort_at_deadline \&\& !aborting) begin$/        if (!aborting) begin/
