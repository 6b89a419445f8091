s/^module rds_isp_out$/module rds_isp_out_open/
