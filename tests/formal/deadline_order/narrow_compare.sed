s/^      lower\[k\] = {1'b0, deadline\[k\]\[TIME_WIDTH-2:0\]};$/      lower[k] = {8'd0, deadline[k][31:0]};/
s/^          sign_differs\[i\]\[j\] <= deadline\[j\]\[TIME_WIDTH-1\] != deadline\[i\]\[TIME_WIDTH-1\];$/          sign_differs[i][j] <= deadline[j][32] != deadline[i][32];/
