s/^  assign x0_plus = {1'b0, x0} + 17'(TILE_WIDTH);$/  assign x0_plus = {2'b0, x0[14:0]} + 17'(TILE_WIDTH);/
