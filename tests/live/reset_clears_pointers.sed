s/^    if (!cam_run) begin$/    if (!cam_run || !cam_rst_n) begin/
