s/^          abort_at_deadline <= ctl_value\[32\];$/          abort_at_deadline <= ctl_value[33];/
