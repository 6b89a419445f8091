source constraints/rds_func.sdc

# a false path between two core_clk registers of one walker, which the exception report must refuse
set_false_path -from [get_cells {u_context[1].u_context.stride[0]$_SDFFE_PP0P_}] \
    -to [get_cells {u_context[1].u_context.backward_wrap[39]$_SDFFE_PP0P_}]
