s/^module rds_fetch$/module rds_fetch_copy/
/^      if (!rst_n) begin$/{n;s/^        id_issued\[i\] <= 1'b0;$/        id_issued[i] <= 1'b1;/;}
/^      end else if (id_alloc) begin$/{n;s/^        id_issued\[i\] <= 1'b0;$/        id_issued[i] <= 1'b1;/;}
