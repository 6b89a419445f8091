module rds
  import rds_pkg::*;
#(
  parameter int NUM_CONTEXTS = DEFAULT_CONTEXTS,
  parameter int FETCH_IDS = 16,
  parameter int FETCH_ROWS = 16,
  parameter int FETCH_SLOTS = 128,
  parameter bit FETCH_EXACT_GATES = 1'b1
) (
  input  logic core_clk,
  input  logic cam_clk,
  input  logic core_rst_n,
  input  logic cam_rst_n,

  input  logic cmd_tvalid,
  input  logic cmd_tlast,
  input  logic [63:0] cmd_tdata,
  output logic cmd_tready,
  output logic cmd_rsp_tvalid,
  output logic cmd_rsp_tlast,
  output logic [63:0] cmd_rsp_tdata,
  input  logic cmd_rsp_tready,
  output logic cmd_irq,

  output logic mem_arvalid,
  input  logic mem_arready,
  output logic [39:0] mem_araddr,
  output logic [7:0] mem_arlen,
  output logic [2:0] mem_arsize,
  output logic [1:0] mem_arburst,
  output logic [$clog2(FETCH_IDS)-1:0] mem_arid,
  input  logic mem_rvalid,
  input  logic mem_rlast,
  output logic mem_rready,
  input  logic [255:0] mem_rdata,
  input  logic [$clog2(FETCH_IDS)-1:0] mem_rid,
  input  logic [1:0] mem_rresp,

  input  logic live0_tvalid,
  input  logic live0_tlast,
  input  logic live0_tuser,
  input  logic [63:0] live0_tdata,
  output logic live0_tready,
  input  logic live1_tvalid,
  input  logic live1_tlast,
  input  logic live1_tuser,
  input  logic [63:0] live1_tdata,
  output logic live1_tready,

  output logic isp_tvalid,
  output logic isp_tlast,
  input  logic isp_tready,
  output logic [127:0] isp_tdata,
  output logic [3:0] isp_tid,
  output logic [3:0] isp_tuser,

  input  logic scan_en,
  input  logic test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n_sync;
  logic cam_rst_n_sync;

  rds_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n_sync)
  );

  // a core reset also clears the write sides of the live buffers
  rds_reset_sync u_cam_reset_sync (
    .clk(cam_clk),
    .rst_in_n(cam_rst_n & core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(cam_rst_n_sync)
  );

  // command decoder
  logic ctl_valid;
  logic [3:0] ctl_op;
  logic [3:0] ctl_ctx;
  logic [7:0] ctl_reg;
  logic [47:0] ctl_value;
  logic ack_valid;
  logic ack_refused;
  logic [3:0] ack_reason;

  logic [NUM_CONTEXTS-1:0] context_ack_valid;
  logic [NUM_CONTEXTS-1:0] context_ack_refused;
  logic [NUM_CONTEXTS-1:0][3:0] context_ack_reason;
  logic [NUM_CONTEXTS-1:0][1:0] st_state;
  logic [NUM_CONTEXTS-1:0][2:0] st_flags;
  logic [NUM_CONTEXTS-1:0][31:0] st_tiles;
  logic [NUM_CONTEXTS-1:0] end_req;
  logic [NUM_CONTEXTS-1:0][2:0] end_flags;
  logic [NUM_CONTEXTS-1:0][31:0] end_tiles;
  logic [NUM_CONTEXTS-1:0] end_ack;
  logic [NUM_CONTEXTS-1:0] miss_req;
  logic [NUM_CONTEXTS-1:0] miss_ack;
  logic [1:0] live_err;

  // only the addressed context answers, so the answers are ORed
  always_comb begin
    ack_reason = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      ack_reason = ack_reason | context_ack_reason[k];
    end
  end

  assign ack_valid = |context_ack_valid;
  assign ack_refused = |context_ack_refused;

  rds_cmd #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_cmd (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .cmd_tvalid(cmd_tvalid),
    .cmd_tready(cmd_tready),
    .cmd_tdata(cmd_tdata),
    .cmd_tlast(cmd_tlast),
    .cmd_rsp_tvalid(cmd_rsp_tvalid),
    .cmd_rsp_tready(cmd_rsp_tready),
    .cmd_rsp_tdata(cmd_rsp_tdata),
    .cmd_rsp_tlast(cmd_rsp_tlast),
    .cmd_irq(cmd_irq),
    .ctl_valid(ctl_valid),
    .ctl_op(ctl_op),
    .ctl_ctx(ctl_ctx),
    .ctl_reg(ctl_reg),
    .ctl_value(ctl_value),
    .ack_valid(ack_valid),
    .ack_refused(ack_refused),
    .ack_reason(ack_reason),
    .st_state(st_state),
    .st_flags(st_flags),
    .st_tiles(st_tiles),
    .end_req(end_req),
    .end_flags(end_flags),
    .end_tiles(end_tiles),
    .end_ack(end_ack),
    .miss_req(miss_req),
    .miss_ack(miss_ack),
    .live_err(live_err)
  );

  // frame contexts
  logic [TIME_WIDTH-1:0] time_now;
  logic [NUM_CONTEXTS-1:0][TIME_WIDTH-1:0] deadline;
  logic [NUM_CONTEXTS-1:0] desc_valid;
  row_desc_t [NUM_CONTEXTS-1:0] desc;
  logic [NUM_CONTEXTS-1:0] desc_ready;

  logic row_sent_valid;
  logic [2:0] row_sent_ctx;
  logic row_sent_tile_end;
  logic rd_error_valid;
  logic [2:0] rd_error_ctx;

  logic [NUM_CONTEXTS-1:0] check_request;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_ring_base;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_ring_size;
  logic [NUM_CONTEXTS-1:0][23:0] check_stride;
  logic [NUM_CONTEXTS-1:0][ADDR_WIDTH-1:0] check_frame_addr;
  logic [NUM_CONTEXTS-1:0][15:0] check_height;
  logic [NUM_CONTEXTS-1:0][16:0] check_line_bytes;
  logic check_done;
  logic check_pass;

  for (genvar k = 0; k < NUM_CONTEXTS; k++) begin : u_context
    rds_context #(
      .CTX_ID(k)
    ) u_context (
      .clk(core_clk),
      .rst_n(core_rst_n_sync),
      .scan_en(scan_en),
      .ctl_valid(ctl_valid),
      .ctl_op(ctl_op),
      .ctl_ctx(ctl_ctx),
      .ctl_reg(ctl_reg),
      .ctl_value(ctl_value),
      .ack_valid(context_ack_valid[k]),
      .ack_refused(context_ack_refused[k]),
      .ack_reason(context_ack_reason[k]),
      .st_state(st_state[k]),
      .st_flags(st_flags[k]),
      .st_tiles(st_tiles[k]),
      .time_now(time_now),
      .deadline(deadline[k]),
      .desc_valid(desc_valid[k]),
      .desc(desc[k]),
      .desc_ready(desc_ready[k]),
      .row_sent(row_sent_valid && row_sent_ctx == 3'(k)),
      .row_sent_tile_end(row_sent_tile_end),
      .rd_error(rd_error_valid && rd_error_ctx == 3'(k)),
      .end_req(end_req[k]),
      .end_flags(end_flags[k]),
      .end_tiles(end_tiles[k]),
      .end_ack(end_ack[k]),
      .miss_req(miss_req[k]),
      .miss_ack(miss_ack[k]),
      .check_request(check_request[k]),
      .check_ring_base(check_ring_base[k]),
      .check_ring_size(check_ring_size[k]),
      .check_stride(check_stride[k]),
      .check_frame_addr(check_frame_addr[k]),
      .check_height(check_height[k]),
      .check_line_bytes(check_line_bytes[k]),
      .check_done(check_done),
      .check_pass(check_pass)
    );
  end

  // ring checker shared by the contexts
  rds_ring_check #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_ring_check (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .request(check_request),
    .ring_base(check_ring_base),
    .ring_size(check_ring_size),
    .stride(check_stride),
    .frame_addr(check_frame_addr),
    .height(check_height),
    .line_bytes(check_line_bytes),
    .done(check_done),
    .pass(check_pass)
  );

  // deadline scheduler
  logic fetch_desc_valid;
  logic fetch_desc_ready;
  row_desc_t fetch_desc;

  rds_sched #(
    .NUM_CONTEXTS(NUM_CONTEXTS)
  ) u_sched (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .time_now(time_now),
    .desc_valid(desc_valid),
    .desc(desc),
    .deadline(deadline),
    .desc_ready(desc_ready),
    .out_valid(fetch_desc_valid),
    .out_ready(fetch_desc_ready),
    .out_desc(fetch_desc)
  );

  // fetch engine
  logic beat_valid;
  logic beat_ready;
  logic [255:0] beat_data;
  logic beat_first;
  logic beat_last;
  row_desc_t beat_desc;

  rds_fetch #(
    .IDS(FETCH_IDS),
    .ROWS(FETCH_ROWS),
    .SLOTS(FETCH_SLOTS),
    .EXACT_GATES(FETCH_EXACT_GATES)
  ) u_fetch (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .desc_valid(fetch_desc_valid),
    .desc_ready(fetch_desc_ready),
    .desc(fetch_desc),
    .mem_arvalid(mem_arvalid),
    .mem_arready(mem_arready),
    .mem_araddr(mem_araddr),
    .mem_arlen(mem_arlen),
    .mem_arsize(mem_arsize),
    .mem_arburst(mem_arburst),
    .mem_arid(mem_arid),
    .mem_rvalid(mem_rvalid),
    .mem_rready(mem_rready),
    .mem_rdata(mem_rdata),
    .mem_rid(mem_rid),
    .mem_rresp(mem_rresp),
    .mem_rlast(mem_rlast),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_desc(beat_desc),
    .rd_error_valid(rd_error_valid),
    .rd_error_ctx(rd_error_ctx)
  );

  // unpacker
  logic pix_valid;
  logic pix_ready;
  logic [127:0] pix_data;
  logic pix_first;
  logic pix_last;
  row_desc_t pix_desc;

  rds_unpack u_unpack (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_first(beat_first),
    .beat_last(beat_last),
    .beat_desc(beat_desc),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_desc(pix_desc)
  );

  // stitcher
  logic t_valid;
  logic t_ready;
  logic [127:0] t_data;
  logic [3:0] t_tid;
  logic [3:0] t_user;
  logic t_last;

  rds_stitch u_stitch (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .pix_first(pix_first),
    .pix_last(pix_last),
    .pix_desc(pix_desc),
    .t_valid(t_valid),
    .t_ready(t_ready),
    .t_data(t_data),
    .t_tid(t_tid),
    .t_user(t_user),
    .t_last(t_last)
  );

  // live ingress
  logic l0_valid;
  logic l0_ready;
  logic [127:0] l0_data;
  logic [3:0] l0_user;
  logic l0_last;
  logic l1_valid;
  logic l1_ready;
  logic [127:0] l1_data;
  logic [3:0] l1_user;
  logic l1_last;

  rds_live #(
    .PORT_ID(0)
  ) u_live0 (
    .cam_clk(cam_clk),
    .cam_rst_n(cam_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .tvalid(live0_tvalid),
    .tready(live0_tready),
    .tdata(live0_tdata),
    .tlast(live0_tlast),
    .tuser(live0_tuser),
    .l_valid(l0_valid),
    .l_ready(l0_ready),
    .l_data(l0_data),
    .l_user(l0_user),
    .l_last(l0_last),
    .live_err(live_err[0])
  );

  rds_live #(
    .PORT_ID(1)
  ) u_live1 (
    .cam_clk(cam_clk),
    .cam_rst_n(cam_rst_n_sync),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .tvalid(live1_tvalid),
    .tready(live1_tready),
    .tdata(live1_tdata),
    .tlast(live1_tlast),
    .tuser(live1_tuser),
    .l_valid(l1_valid),
    .l_ready(l1_ready),
    .l_data(l1_data),
    .l_user(l1_user),
    .l_last(l1_last),
    .live_err(live_err[1])
  );

  // output stage
  rds_isp_out u_isp_out (
    .clk(core_clk),
    .rst_n(core_rst_n_sync),
    .scan_en(scan_en),
    .t_valid(t_valid),
    .t_ready(t_ready),
    .t_data(t_data),
    .t_tid(t_tid),
    .t_user(t_user),
    .t_last(t_last),
    .l0_valid(l0_valid),
    .l0_ready(l0_ready),
    .l0_data(l0_data),
    .l0_user(l0_user),
    .l0_last(l0_last),
    .l1_valid(l1_valid),
    .l1_ready(l1_ready),
    .l1_data(l1_data),
    .l1_user(l1_user),
    .l1_last(l1_last),
    .isp_tvalid(isp_tvalid),
    .isp_tready(isp_tready),
    .isp_tdata(isp_tdata),
    .isp_tid(isp_tid),
    .isp_tuser(isp_tuser),
    .isp_tlast(isp_tlast),
    .row_sent_valid(row_sent_valid),
    .row_sent_ctx(row_sent_ctx),
    .row_sent_tile_end(row_sent_tile_end)
  );

endmodule
