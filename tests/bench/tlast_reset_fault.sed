s/^      isp_tlast <= 1'b0;$/      isp_tlast <= isp_tlast;/
