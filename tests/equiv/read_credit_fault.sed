s/^  assign read_credit = BANKS > 1 ? read_valid : read_go;$/  assign read_credit = BANKS > 0 ? read_valid : read_go;/
