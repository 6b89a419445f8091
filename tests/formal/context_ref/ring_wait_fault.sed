s/ || (state != S_IDLE) || / || (state != S_IDLE \&\& state != S_CHECK_RING) || /
