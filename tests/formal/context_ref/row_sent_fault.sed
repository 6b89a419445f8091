s/ || row_sent || / || /
